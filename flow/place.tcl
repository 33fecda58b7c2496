source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_db $::env(PLACE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops any analysis of the grid. They take the
# extraction rules' values.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

set_repair_cells $repair_flavours

# PORT BUFFERS
# Every switching port must meet a buffer before any logic. Repair removes those that synthesis put
# in, but leaves the ones placed here. The scan ports get theirs after the stitch connects them.
buffer_ports -buffer_cell $port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $random_seed

# SCAN STITCH
# The stitch cuts the scan flops into slices by where this placement put them.
set scan_flops {}
if {$::env(SCAN_STITCH)} {
  set ::env(SCAN_CHAINS_FILE) $out/scan_chains.txt
  source flow/scan_stitch.tcl


  foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set chains [open $out/scan_chains.txt]
  while {[gets $chains line] >= 0} {
    if {[regexp {^group (\d+) .* west ([0-9.]+) east ([0-9.]+)} $line -> group west east]} {
      set slice($group) [list [expr {round($west * $dbu)}] [expr {round($east * $dbu)}]]
    } elseif {[regexp {^chain (\d+) group (\d+) } $line -> chain group]} {
      set chain_group($chain) $group
    } elseif {[regexp {^flop (\d+) \d+ (\S+) } $line -> chain name]} {
      lappend scan_flops [list [dict get $inst_by_name $name] $slice($chain_group($chain))]
    }
  }
  close $chains

  # The stitch buffers the scan outputs itself, and another buffer_ports would put a second buffer
  # on every output.
  buffer_ports -inputs -buffer_cell $port_buffer
}

# SECOND PLACEMENT
# The scan flops are locked, so that only the logic follows the new chain, clock and port nets and
# no flop can leave the slice whose group clock it now hangs on.
if {$::env(SCAN_STITCH)} {
  foreach entry $scan_flops {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
  global_placement -incremental -timing_driven -density $place_density -random_seed $random_seed
  foreach entry $scan_flops {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
remove_idle_cells
detailed_placement -max_displacement $max_displacement

# The stitch leaves every flop at least 1 um inside its slice edge, and legalization may still push
# one of those nearest the edge over it. Such a flop is put back inside and legalized again with
# every other scan flop locked where it stands, so only the logic around it gives way.
proc flops_outside {scan_flops} {
  set outside {}
  foreach entry $scan_flops {
    lassign $entry inst edges
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < [lindex $edges 0] || $centre >= [lindex $edges 1]} {
      lappend outside $entry
    }
  }
  return $outside
}

# A flop put back over a macro would be pushed out of the slice again, so it goes to the nearest
# row where the macro and its halo leave room.
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc free_row {x y width} {
  global macro_boxes row_height core
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$y + $step * $row_height}] [expr {$y - $step * $row_height}]] {
      if {$candidate < [$core yMin] || $candidate + $row_height > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $candidate < $y1 && $candidate + $row_height > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return $y
}

# Where the rows at the edge are full, a flop put back 1 um inside is pushed out again, so each
# round puts the remaining flops further inside.
set round 0
foreach clearance_um {1.0 3.0 6.0 10.0 15.0} {
  incr round
  set clearance [expr {round($clearance_um * $dbu)}]
  set outside [flops_outside $scan_flops]
  puts "scan slices: legalization $round, [llength $outside] of [llength $scan_flops] flops outside their slice"
  if {[llength $outside] == 0} {
    break
  }
  foreach entry $outside {
    lassign $entry inst edges
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [lindex $edges 0] + $clearance), [lindex $edges 1] - $clearance - [$box getDX])}]
    set y [free_row $x [$box yMin] [$box getDX]]
    puts [format "scan slices: %s back from (%.3f, %.3f) to (%.3f, %.3f) um" [string map {\\ {}} [$inst getName]] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setLocation $x $y
  }
  foreach entry $scan_flops {
    if {$entry ni $outside} {
      [lindex $entry 0] setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach entry $scan_flops {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}
if {[llength [flops_outside $scan_flops]] > 0} {
  stop_flow "scan flops left their slices in legalization"
}
# 1.0 PINS
# The pins are the chip's and stay where the 1.0 layout put them. The stitch moves a scan port
# that lies outside its slice, and slices follow the placement, so each scan port goes back to
# its 1.0 place. The floorplan check compares every pin with 1.0's.
set reference [open flow/reference/pins_1_0.txt]
set restored 0
set def_units ""
while {[gets $reference line] >= 0} {
  regexp {^units (\d+)$} $line -> def_units
  if {![regexp {^pin (scan_(in|out)\[(\d+)\]) \S+ (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) \S+ (-?\d+) (-?\d+) N$} \
      $line -> name kind chain layer x0 y0 x1 y1 x y]} {
    continue
  }
  if {$def_units eq ""} {
    stop_flow "flow/reference/pins_1_0.txt gives no DEF units ahead of its pins"
  }
  foreach value {x0 y0 x1 y1 x y} {
    set $value [expr {[set $value] * $dbu / $def_units}]
  }
  set port [$block findBTerm $name]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre_x == $x && $centre_y == $y} {
    continue
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  puts "scan ports: $name back to its 1.0 place at [expr {double($x) / $dbu}] um"
  incr restored
}
close $reference
puts "scan ports: $restored put back to their 1.0 places"

check_placement -verbose -report_file_name $reports/place_legality.rpt
global_connect

# CHECKS
check_macros
check_supplies
check_endpoints $reports/place_endpoints.rpt

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "cell_area_um2 %.1f" [expr {[rsz::design_area] * 1e12}]]
close $summary
report_design_area

# OUTPUTS
write_db $out/place.odb
write_def $out/placed.def
write_verilog -remove_cells [list $tap_master] $out/placed.v

# CONGESTION
# The global route only measures crowding here. Its routes are not kept.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
