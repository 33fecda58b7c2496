source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_db $::env(CTS_IN)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells $repair_flavours
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own that arrives well before the
# registers, and every macro input would then need hold buffers. Their clock pins are taken off
# rclk for the tree and joined to the register tree afterwards.
set rclk_net [[$block findBTerm rclk] getNet]
set macro_clock_pins {}
foreach iterm [$rclk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off rclk"

# CLOCK PATH CELLS
# The group muxes and the clock gates stand on the way to almost every register, so they take the
# SLVT cell of the same footprint. That keeps about 20 ps off an insertion that is near its limit.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set gate [string match ICG* $master]
  set mux [regexp {^scan_(rclk\d+|cfg_clk)_mux$} [$inst getName]]
  if {($gate || $mux) && [regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    $inst setDoNotTouch $kept
    incr swapped
  }
}
puts "clock tree: $swapped muxes and clock gates made SLVT"

# CLOCK TREES
# Clock wires are estimated on M5, whose resistance per micron is under half of the kit's default.
# The tree's own buffers are SLVT, which repair may not use elsewhere.
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use [concat $clock_buffers $clock_root_buffer $clock_macro_buffer]
set held [hold_scan_flops]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_tree_skew
release_scan_flops $held
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# A macro's two clock pins load a net with about 50 fF, ten times a leaf's registers. Each macro
# therefore gets a buffer of its own, fed from the net that feeds the nearest leaf buffer, so it
# sees the clock one buffer stage down like the registers. Only leaves that reach a group mux
# through buffers alone are taken, so no clock gate stands between rclk and a macro.
proc tree_group {inst} {
  set inverted 0
  while {1} {
    if {[regexp {^scan_rclk(\d+)_mux$} [$inst getName] -> group]} {
      return [expr {$inverted ? "" : $group}]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^BUF} $master]} {
      return ""
    }
    set input [driver_input $inst]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$input getFirstOutput] getInst]
  }
}

proc driver_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || [tree_group $inst] eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaves] == 0} {
  stop_flow "the rclk tree has no leaf that reaches a group mux through buffers alone"
}

set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry inst pin
  dict lappend macro_pins $inst $pin
}
dict for {inst pins} $macro_pins {
  set iterm [$inst findITerm [lindex $pins 0]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set feed [driver_input $best]
  set loads {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
    lappend loads [get_pins "[$inst getName]/$pin"]
  }

  # The buffer stands just inside the core, level with the pins, clear of the macro halo.
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {double($x) / $dbu + $side * ($macro_halo + 1.0)}]
  set buffer_y [expr {double($y) / $dbu}]
  set name "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_clock"
  insert_buffer -buffer_cell $clock_macro_buffer -load_pins $loads -location [list $buffer_x $buffer_y] \
    -buffer_name $name -net_name $name
  puts [format "clock tree: %s on a buffer from %s, %.1f um from the leaf buffer %s" \
    [string map {\\ {}} [$inst getName]] [$feed getName] [expr {double($best_distance) / $dbu}] [$best getName]]
}

set_repair_cells $repair_flavours

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the mean arrival of the tree, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports cts_built

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# Every macro input needs 50 ps of hold, so hold repair may also use the kit's delay cells, which
# give that delay in less area than buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
remove_idle_cells
legalize_holding_flops $max_displacement
source flow/spares.tcl
check_placement -verbose -report_file_name $reports/cts_legality.rpt
global_connect

# CHECKS
check_supplies
check_endpoints $reports/cts_endpoints.rpt

# REPORTS
estimate_parasitics -placement
report_stage_timing $reports cts

write_db $out/cts.odb
write_def $out/cts.def
