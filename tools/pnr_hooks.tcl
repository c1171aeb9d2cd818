# router commands of its own that the layout's scripts call by a plain name

# the repair that sharpens edges of nets into or over hardened blocks against crosstalk
proc disable_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
