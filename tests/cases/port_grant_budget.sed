# a grant budget of 900 ps leaves the grants less than nothing at SS: check-port-timing must fail
s/-max 625 \[get_ports gnt_\*\]/-max 900 [get_ports gnt_*]/
