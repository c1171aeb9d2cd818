# the scan enable of one scan flop tied low, so it takes functional data while shifting
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {^SDF}]
set victim [lindex $flops [expr {[llength $flops] / 2}] 1]
puts "case: scan enable of [$victim getName] tied low"
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
