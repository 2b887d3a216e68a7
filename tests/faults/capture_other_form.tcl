# deliberate fault: u_egress.hide_a[0]'s data input is ANDed with s_axil_wvalid, a net outside its cone, so that it is no
# longer g(eg_ready, s1) xor s2 of the nets that the cone reads and the grade's capture stage must stop
set database $::env(BUILD_DIR)/9_route_hold.odb
read_db $database
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_egress.hide_a[0]$_DFF_P_}} {
    set register $inst
  }
}
if {$register eq ""} {
  error "no select register u_egress.hide_a\[0\]"
}

set data [$register findITerm D]
set cone_net [$data getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL] fault_capture_and]
$gate setLocation {*}[$register getLocation]
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block fault_capture_net]
$gated_net setSigType SIGNAL
$data disconnect
[$gate findITerm A] connect $cone_net
[$gate findITerm B] connect [[$block findBTerm s_axil_wvalid] getNet]
[$gate findITerm Y] connect $gated_net
$data connect $gated_net
puts "[$register getName]/D now reads [$gate getName] of [$cone_net getName] and s_axil_wvalid"

write_db $database
