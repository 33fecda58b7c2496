source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
set work $out/eco
file delete -force $work $out/eco.odb $out/eco.def
file mkdir $reports $work
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells $repair_flavours
unset_dont_use $hold_cells

# THE 1.0 LAYOUT
# Every instance and net of 1.0 is recorded and held, so that timing repair can only size the new
# cells and buffer the new nets.
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins {}
foreach net [$block getNets] {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend ids b[$bterm getId]
  }
  dict set before_pins [$net getName] [lsort $ids]
}
puts "eco close_held: the 1.0 database has [dict size $before_insts] instances and [dict size $before_pins] nets"

# CHANGE LIST
proc eco_new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    stop_flow "the new net $name already exists"
  }
  odb::dbNet_create $block $name
}

proc eco_new_cell {name master_name x y orient} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stop_flow "$master_name is not in the loaded LEF"
  }
  if {[$block findInst $name] ne "NULL"} {
    stop_flow "the new cell $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    stop_flow "cannot connect $inst_name/$pin to $net_name: no such cell or net"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop_flow "$inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental
source $::env(ECO_CHANGES)
global_connect

# LEGALIZE THE NEW CELLS
proc legalize_new_cells {} {
  global block before_insts max_displacement reports
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_1_1_legality.rpt
}

# ROUTE THE CHANGED NETS
# Nets whose pins changed lose their wires and are routed again. Every other wire stays.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    set ids {}
    foreach iterm [$net getITerms] {
      lappend ids [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend ids b[$bterm getId]
    }
    dict set pins [$net getName] [lsort $ids]
  }
  return $pins
}

proc changed_nets {{reference ""}} {
  global block before_pins
  if {$reference eq ""} {
    set reference $before_pins
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ids {}
    foreach iterm [$net getITerms] {
      lappend ids [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
      lappend ids b[$bterm getId]
    }
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [lsort $ids]} {
      lappend changed $net
    }
  }
  return $changed
}

proc route_changes {label reference} {
  global work out
  if {[catch {global_route -end_incremental} message]} {
    write_db $out/eco_failed.odb
    stop_flow "global route of the change ($label): $message"
  }
  set nets [changed_nets $reference]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco close_held $label: [llength $nets] nets to route"
  set drc_report $work/${label}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    stop_flow "the router wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    stop_flow "detailed route of the change ($label) left $violations violations, listed in $drc_report"
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      write_db $out/eco_failed.odb
      stop_flow "the changed net [$net getName] has no wire after routing"
    }
  }
  set antennas [check_antennas -report_file $work/${label}_antennas.rpt]
  if {$antennas > 0} {
    stop_flow "$antennas antenna violations after the change ($label), listed in $work/${label}_antennas.rpt"
  }
  return [llength $nets]
}

legalize_new_cells
route_changes change $before_pins

# TIMING OF THE CHANGE
proc extract_and_time {spef} {
  global platform_dir
  read_extracted_parasitics $platform_dir/rcx_patterns.rules $spef
  read_constraints $::env(FLOW_SDC)
}

extract_and_time $work/change.spef
report_stage_timing $reports eco_1_1_change

# REPAIR OF NEW CELLS ONLY
# The 1.0 cells and nets are marked dont_touch, so the repair can size only new cells and put
# delay cells or buffers only on new nets.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]]} {
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $before_pins [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets $net
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set routed_pins [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin * 1e-12}] -skip_pin_swap
repair_timing -hold -hold_margin [expr {$hold_margin * 1e-12}] -max_buffer_percent $hold_buffer_percent
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new_cells
if {[llength [changed_nets $routed_pins]] > 0} {
  route_changes repair $routed_pins
  extract_and_time $work/repair.spef
} else {
  global_route -end_incremental
  puts "eco close_held repair: nothing to change"
}

# THE 1.0 CELLS ARE UNCHANGED
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $before_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco close_held: $name was resized"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts "eco close_held: $name was moved"
  }
}
set removed [expr {[dict size $before_insts] + $added - [llength [$block getInsts]]}]
if {$moved + $resized + $removed > 0} {
  stop_flow "the change moved $moved, resized $resized and removed $removed cells of 1.0"
}

foreach scene [sta::scenes] {
  foreach min_max {max min} {
    if {[sta::worst_slack_scene $scene $min_max] < 0} {
      write_db $out/eco_failed.odb
      stop_flow "the change leaves negative $min_max slack at [$scene name]"
    }
  }
}

# OUTPUTS
write_db $out/eco.odb
write_def $out/eco.def
report_stage_timing $reports eco_1_1
set summary [open $reports/eco_1_1_summary.txt a]
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "nets_changed [llength [changed_nets]]"
foreach scene [sta::scenes] {
  foreach {check min_max} {setup max hold min} {
    puts $summary [format "%s_wns_ps_%s %.1f" $check [$scene name] [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]]
  }
}
close $summary
