set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Each spare output gets a net of its own with a V1 via inside its M1 pin and a short M2 stub, so that a metal fix
# changes M2 and the layers above only. The stubs go in before detailed routing, while M2 is still free: the
# router then keeps them as they are, routes around them and checks them with everything else.

# places of the stubs, from the global route's layout
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
exec python3 $flow_dir/spare_stubs.py $build_dir/$previous_stage.def --lef {*}$lefs --out $build_dir/spare_stubs.txt \
  > $build_dir/logs/spare_stubs.log 2>@1

# one net for each output, a V1 via in its pin and an M2 segment
set m1 [$tech findLayer M1]
set via [$tech findVia VIA12]
set channel [open $build_dir/spare_stubs.txt]
set stubs 0
while {[gets $channel line] >= 0} {
  lassign $line name pin x y end
  set inst [$block findInst $name]
  set net [odb::dbNet_create $block ${name}_$pin]
  # A dont_touch cell takes no new connection, so the spare is freed for it.
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch 1
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via
  $encoder addPoint $end $y
  $encoder end
  incr stubs
}
close $channel
puts "stubs on spare outputs: $stubs"
