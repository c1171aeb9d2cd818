# an inverter between chain 2 and its port, so the chain shifts out inverted
set block [ord::get_db_block]
set port [$block findBTerm "scan_out\[2\]"]
set old_net [$port getNet]
$old_net setDoNotTouch 0
set new_net [odb::dbNet_create $block case_scan_out_2]
$port disconnect
$port connect $new_net
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_inverter]
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $new_net
