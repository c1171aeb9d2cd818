# power grid
# With each slice at its grade power the M8 pairs of release 1.1 (1.6 um at 5.4 um) left VDD at
# 2.04% under u_slice7. The M9 straps are the supply pins and stay, so M8 takes more metal:
# 1.8 um straps at a 5.6 um pitch keep the 1.0 um spacing that straps over 1 um wide need, and
# stay under the 1.805 um width above which a via needs two cuts nearby.
set m8_width 1.8
set m8_pitch 5.6
