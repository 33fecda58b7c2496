source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
read_verilog $::env(NETLIST)
link_design popayan_pd
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST SUMMARY
# Scan flops are larger than the flops they replace, so the core is sized for the swapped netlist.
set twin_growth {}
foreach {flop twin} $scan_twins {
  set flop_master [[ord::get_db] findMaster ${flop}_ASAP7_75t_R]
  set twin_master [[ord::get_db] findMaster ${twin}_ASAP7_75t_R]
  set growth [expr {([$twin_master getWidth] - [$flop_master getWidth]) * [$twin_master getHeight]}]
  foreach flavour {R L SL} {
    dict set twin_growth ${flop}_ASAP7_75t_$flavour [expr {double($growth) / $dbu / $dbu}]
  }
}

set summary [open $out/netlist_summary.txt w]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    puts $summary [format "macro %s %s %.3f %.3f" [$inst getName] [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twin_growth [$master getName]]} {
    set scan_growth [expr {$scan_growth + [dict get $twin_growth [$master getName]]}]
    incr flops
  }
}
puts $summary [format "cell_area %.3f" $cell_area]
puts $summary [format "scan_growth %.3f" $scan_growth]
puts $summary "scan_flops $flops"
foreach bterm [$block getBTerms] {
  puts $summary "port [$bterm getName] [$bterm getIoType]"
}
close $summary

# MACRO AND PIN PLAN
exec python3 flow/floorplan.py --summary $out/netlist_summary.txt --settings flow/settings.tcl \
  --plan $out/floorplan_plan.tcl --pin-order $out/pin_order.txt >@ stdout 2>@ stderr
source $out/floorplan_plan.tcl

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
check_macros

# PINS
foreach {name layer x y width height} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  stop_flow "ports without a pin: [lrange $unplaced 0 9]"
}

write_db $out/floorplan.odb
