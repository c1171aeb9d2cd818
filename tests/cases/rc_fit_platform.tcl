# the platform's wire rc without the fit to extraction, whose global-route slack strays from
# the extracted slack by up to about 60 ps on either level
source $kit(layer_rc_platform)
