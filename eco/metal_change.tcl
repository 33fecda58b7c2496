source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
set work $out/change
file delete -force $work $out/final.odb $out/final.def $out/final.v $out/change_failed.odb
file mkdir $reports $work
read_db $::env(CHANGE_IN)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHANGE LIST ENTRIES
# Every entry is checked on the base database before anything is changed. A failed check names
# the entry and stops the stage.
set taps {}
set spare_cells {}
set moves {}

proc check_failed {message} {
  puts "FAIL $message"
  stop_flow "change list: $message"
}

proc eco_base {digest} {
  puts "change list: base GDS sha256 $digest"
}

proc driver_iterm {name instance_name pin} {
  global block
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    check_failed "tap $name: no instance $instance_name in the base database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    check_failed "tap $name: $instance_name has no pin $pin"
  }
  if {[$iterm getIoType] ne "OUTPUT"} {
    check_failed "tap $name: $instance_name/$pin is not an output"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    check_failed "tap $name: $instance_name/$pin drives no net"
  }
  return $iterm
}

proc eco_tap {name instance_name pin} {
  global taps
  set iterm [driver_iterm $name $instance_name $pin]
  dict set taps $name [$iterm getNet]
}

# A clock tap must reach rclk through clock buffers and the scan clock mux of a group, entered at
# its functional input. A clock gate or any other cell on the way fails the tap.
proc eco_clock {name instance_name pin} {
  global taps block
  set iterm [driver_iterm $name $instance_name $pin]
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK"} {
    check_failed "clock tap $name: [$net getName] is not a clock net"
  }
  set path {}
  set start_net $net
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rclk"} {
        puts "clock tap $name: [$start_net getName] reaches rclk through [join $path {, }]"
        dict set taps $name $start_net
        return
      }
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      check_failed "clock tap $name: [$net getName] has no driver on the way to rclk"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName] ($master)"
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match scan_rclk*_mux [$inst getName]] && [string match AO22* $master]} {
      set net [[$inst findITerm A1] getNet]
    } else {
      check_failed "clock tap $name: [$start_net getName] passes through [$inst getName] ($master), which is not a clock buffer"
    }
  }
  check_failed "clock tap $name: no rclk port within 32 cells"
}

proc eco_cell {spare master_name connections} {
  global block spare_cells
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    check_failed "cell $spare: no such spare in the base database"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    check_failed "cell $spare: master [$master getName], the spare list gives $master_name"
  }
  set tie [$block findNet [regsub {_[a-z0-9]+$} $spare {_low}]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {![dict exists $connections $pin]} {
      check_failed "cell $spare: pin $pin has no connection in the list"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || $tie eq "NULL" || [$net getId] != [$tie getId])} {
      check_failed "cell $spare: input $pin is not on its group's tie net in the base database, so the spare is not free"
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      check_failed "cell $spare: output $pin already drives [$net getName], so the spare is not free"
    }
    set word [dict get $connections $pin]
    if {[$mterm getIoType] eq "OUTPUT" && ![string match new:* $word]} {
      check_failed "cell $spare: output $pin must drive a new net, not $word"
    }
    if {[$mterm getIoType] eq "INPUT" && [string match new:* $word] == 0 && [string match tap:* $word] == 0 && $word ne "tie"} {
      check_failed "cell $spare: input $pin connects to $word"
    }
  }
  dict for {pin word} $connections {
    if {[$master findMTerm $pin] eq "NULL"} {
      check_failed "cell $spare: $master_name has no pin $pin"
    }
  }
  dict set spare_cells $spare $connections
}

proc eco_move {instance_name pin word} {
  global block moves
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    check_failed "move: no instance $instance_name in the base database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    check_failed "move: $instance_name has no pin $pin"
  }
  if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
    check_failed "move: $instance_name/$pin is not a connected input"
  }
  dict set moves $instance_name/$pin [list $iterm $word]
}

source $::env(CHANGE_LIST)
puts "change list: [dict size $taps] taps, [dict size $spare_cells] spare cells and [dict size $moves] moved pins checked on the base database"
if {[info exists ::env(CHANGE_CHECK_ONLY)] && $::env(CHANGE_CHECK_ONLY) eq "1"} {
  exit 0
}

# WIRES BEFORE
# Each signal net's wire is recorded, so that the nets the router touched can be counted.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      lappend shapes "$via_name [$shape xMin] [$shape yMin]"
    } else {
      lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort $shapes]
}

# APPLY
global_route -start_incremental
set changed {}
proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      stop_flow "cannot create the net $name"
    }
  }
  return $net
}

proc net_of {word} {
  global taps
  if {[string match tap:* $word]} {
    return [dict get $taps [string range $word 4 end]]
  }
  return [new_net [string range $word 4 end]]
}

# Spare cells and their tie nets are held against repair, and stay held once used.
dict for {spare connections} $spare_cells {
  set inst [$block findInst $spare]
  $inst setDoNotTouch 0
  dict for {pin word} $connections {
    if {$word eq "tie"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] 1
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    set net [net_of $word]
    $iterm connect $net
    dict set changed [$net getName] 1
  }
  $inst setDoNotTouch 1
}
dict for {name entry} $moves {
  lassign $entry iterm word
  dict set changed [[$iterm getNet] getName] 1
  $iterm disconnect
  set net [net_of $word]
  $iterm connect $net
  dict set changed [$net getName] 1
}

# ROUTE THE CHANGED NETS
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "change: [dict size $changed] nets changed, $wires wires removed"
if {[catch {global_route -end_incremental} message]} {
  write_db $out/change_failed.odb
  stop_flow "global route of the change: $message"
}

# HELD WIRES
# The router makes room by moving the wires next to a new one. For the time of the route, every
# other signal net also carries its shapes as special wiring, which the router treats as fixed,
# and the special wiring is removed again afterwards. CHANGE_HOLD=0 leaves the wires free, which
# only the check of the stage itself uses.
set hold [expr {![info exists ::env(CHANGE_HOLD)] || $::env(CHANGE_HOLD) ne "0"}]
set held {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {!$hold || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]] ||
      [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "change: [llength $held] nets held as special wiring during the route"

# The router's own last check counts the special copies' vias as shorts, so the route is checked
# again by a second pass on the plain wiring, which changes nothing when the route is clean.
detailed_route -output_drc $work/route_held_drc.rpt -verbose 1
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set drc_report $work/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "change: detailed route $violations violations"
if {$violations > 0} {
  write_db $out/change_failed.odb
  stop_flow "detailed route of the change left $violations violations, listed in $drc_report"
}
set antennas [check_antennas -report_file $work/antennas.rpt]
if {$antennas > 0} {
  write_db $out/change_failed.odb
  stop_flow "$antennas antenna violations after the change, listed in $work/antennas.rpt"
}

# NETS THE ROUTER TOUCHED
set touched {}
dict for {name signature} $signatures {
  set net [$block findNet $name]
  if {[wire_signature $net] ne $signature} {
    lappend touched $name
  }
}
set stream [open $work/nets_rerouted.txt w]
foreach name [lsort [concat [dict keys $changed] $touched]] {
  puts $stream $name
}
close $stream
puts "change: [dict size $changed] changed nets routed again, [llength $touched] other nets touched by the router"
if {[llength $touched] > 0} {
  write_db $out/change_failed.odb
  puts "FAIL the router changed the wires of [llength $touched] nets outside the change, first [lindex $touched 0]"
  stop_flow "the router changed the wires of [llength $touched] nets outside the change, listed in $work/nets_rerouted.txt"
}

# OUTPUTS
write_db $out/final.odb
write_def $out/final.def
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
write_verilog -remove_cells [concat $tap_master $fill_masters] $out/final.v

read_extracted_parasitics $platform_dir/rcx_patterns.rules $out/final.spef
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports final
set summary [open $reports/change_summary.txt w]
puts $summary "spare_cells_used [dict size $spare_cells]"
puts $summary "nets_changed [dict size $changed]"
puts $summary "other_nets_touched [llength $touched]"
close $summary
