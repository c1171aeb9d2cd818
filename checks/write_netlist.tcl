foreach name {CHECK_DB CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write netlist: $name is not set"
  }
}
if {![file readable $::env(CHECK_DB)]} {
  error "write netlist: $::env(CHECK_DB) is missing"
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "write netlist: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
