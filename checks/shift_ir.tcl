source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count 4

set mode $::env(IR_MODE)
if {$mode ni {shift func}} {
  stop_flow "IR_MODE must be shift or func, not $mode"
}
if {$corners ne "SS"} {
  stop_flow "the drop is judged at SS alone, not at $corners"
}
set out $::env(IR_OUT)
file mkdir $out

# SPECIFICATION
set supply 0.63                            ;# V, SS corner
set load_factor 1.25
set limit_pct $::env(IR_LIMIT_PCT)         ;# of the supply, at the factored load
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  stop_flow "IR_LIMIT_PCT must be a positive number, not '$limit_pct'"
}
set macro_mw {fakeregfile_128x64 1.1 fakeregfile_64x64 0.7}
set macro_hz 1.1e9                         ;# the rate of the macro figures

# DESIGN
read_db $::env(IR_DB)
set block [ord::get_db_block]

# GRID RESISTANCE
# The kit gives M8 and M9 no resistance. The flow takes the extraction rules' 8.4e-3 and 8.9e-3
# kohm/um at the LEF's 0.040 um width (resistance_m8 and resistance_m9 in flow/settings.tcl), 0.336
# and 0.356 ohm a square, and the routed database keeps them. Sign-off's own grid model takes 0.40
# ohm a square on both, M7's sheet resistance (the sign-off command's notes on ASAP7 and on power,
# 'signoff help closing': "M9 is thin (0.4 ohm a square in signoff)", "signoff takes -resistance
# 0.01"). Both modes take that larger value here, so that the top-metal drop is not read lower than
# sign-off reads it; the flow's values stay, since they build the frozen 1.0 database. M8 and M9
# carry no signal wires, so shift's extracted parasitics and power do not depend on it.
set grid_resistance 0.01                   ;# kohm/um at 0.040 um: 0.40 ohm a square, M8 and M9
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $grid_resistance
set_layer_rc -layer M9 -resistance $grid_resistance
set grid_sheet {}
set dbu [$block getDbUnitsPerMicron]
foreach layer {M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set ohms [$tech_layer getResistance]
  set expected [expr {$grid_resistance * 1e3 * [$tech_layer getWidth] / double($dbu)}]
  if {abs($ohms - $expected) > 1e-3 * $expected} {
    stop_flow [format "%s takes %g ohm a square in the grid, not the %.3f set" $layer $ohms $expected]
  }
  lappend grid_sheet [format "%s %.3f" $layer $ohms]
}
puts "$mode-ir: grid sheet resistance [join $grid_sheet {, }] ohm a square"

if {$mode eq "shift"} {
  read_extracted_parasitics $platform_dir/rcx_patterns.rules $out/final.spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc

  # ACTIVITY
  if {$mode eq "shift"} {
    set clock shift_clk0
    set held_high [get_ports {scan_en test_mode rst_n cfg_rst_n}]
    set parked [get_ports {rclk cfg_clk}]
    set clock_ports [get_ports {rclk cfg_clk shift_clk*}]
    set fixed [lmap port [concat $held_high $clock_ports] {get_full_name $port}]
    set data_inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $fixed} {
        lappend data_inputs $port
      }
    }
    set_power_activity -input_ports $held_high -activity 0 -duty 1
    set_power_activity -input_ports $parked -activity 0 -duty 0
    set_power_activity -input_ports $data_inputs -activity 0.5 -duty 0.5 -clock $clock

    # Random fill: every scan flop takes a new random bit in each shift cycle. The activity is set
    # on each scan input, because the power engine carries it through only one register per chain.
    set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SI"]
    set scan_flops [get_cells -of_objects $scan_inputs]
    set lockups [all_registers -level_sensitive]
    set_power_activity -pins $scan_inputs -activity 0.5 -duty 0.5 -clock $clock
    if {[llength $lockups] > 0} {
      set_power_activity -pins [get_pins -of_objects $lockups -filter "direction == input && is_clock == 0"] \
        -activity 0.5 -duty 0.5 -clock $clock
    }

    # The power engine opens a clock gate by its functional enable alone and ignores the test
    # enable, so with scan_en high every gate output is given the full clock by hand.
    set gate_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"]
    set_power_activity -pins $gate_outputs -activity 2 -duty 0.5 -clock $clock
  }

  # The clock port's own activity gives its rate in transitions per second, whatever the time unit.
  lassign [get_property [get_ports $clock] activity] clock_density clock_duty clock_origin
  if {$clock_origin ne "clock" || $clock_density <= 0} {
    stop_flow "$clock has no clock activity ($clock_origin)"
  }
  set clock_hz [expr {$clock_density / 2.0}]

  # POWER
  sta::redirect_string_begin
  report_power
  set power_report [sta::redirect_string_end]
  set stream [open $out/power.rpt w]
  puts $stream $power_report
  close $stream
  set power {}
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $power_report -> watts]
        || ![string is double -strict $watts]} {
      stop_flow "no $group line in the power report, see $out/power.rpt"
    }
    dict set power $group $watts
  }
  set cell_watts [expr {[dict get $power Total] - [dict get $power Macro]}]

  if {$mode eq "shift"} {
    set expected_data [expr {0.5 * $clock_hz}]
    set expected_clock [expr {2.0 * $clock_hz}]
    set short_data 0
    set short_clock 0
    foreach flop $scan_flops {
      foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
        if {[lindex [get_property $pin activity] 0] < 0.99 * $expected_data} {
          incr short_data
        }
      }
      foreach pin [get_pins -of_objects $flop -filter "is_clock == 1"] {
        if {[lindex [get_property $pin activity] 0] < 0.99 * $expected_clock} {
          incr short_clock
        }
      }
    }
    puts [format "shift-ir: random fill on %d scan flops and %d lockup latches, %d clock gates opened;\
      %d flop outputs and %d flop clocks below the intended activity" \
      [llength $scan_flops] [llength $lockups] [llength $gate_outputs] $short_data $short_clock]
    if {[llength $scan_flops] == 0 || $short_data > 0 || $short_clock > 0} {
      puts "FAIL shift-ir activity: the random fill did not reach every scan flop"
      exit 1
    }
  }

  # MACRO POWER
  # The macros' Liberty power is a placeholder, so each macro is given the specification's figure,
  # scaled from 1.1 GHz to the mode's clock. In shift the macros take their group's shift clock,
  # since they hang below the group muxes, and that figure is an allowance, not a measured load.
  set scale [expr {$clock_hz / $macro_hz}]
  set macro_watts 0.0
  set macro_powers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![dict exists $macro_mw $master]} {
      stop_flow "the specification gives no power for macro $master"
    }
    set watts [expr {[dict get $macro_mw $master] * 1e-3 * $scale}]
    lappend macro_powers [$inst getName] $watts
    set macro_watts [expr {$macro_watts + $watts}]
  }
  set model_watts [expr {$cell_watts + $macro_watts}]
  puts [format "$mode-ir: %s %.1f MHz; cells %.2f mW, macros %.2f mW by the specification (%.2f mW by Liberty),\
    %.2f mW in all" $clock [expr {$clock_hz * 1e-6}] [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] \
    [expr {[dict get $power Macro] * 1e3}] [expr {$model_watts * 1e3}]]

} else {
  # PEAK WINDOW POWER
  # Every instance takes the power that sign-off measured in the workload's peak window, except the
  # macros, whose Liberty power is a placeholder and which take the specification's figures, scaled
  # from 1.1 GHz to the grade's rclk.
  source constraints/grade.tcl
  set macro_scale [expr {1e12 / $rclk_period / $macro_hz}]
  set power_file $::env(IR_POWER)
  if {[catch {open $power_file} stream]} {
    stop_flow "cannot read $power_file, the per-instance power of the sign-off run"
  }
  gets $stream header
  if {[lrange [split $header \t] 0 end] ne {instance cell internal_w switching_w leakage_w total_w}} {
    close $stream
    stop_flow "$power_file does not start with the expected header"
  }
  set measured {}
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    lassign [split $line \t] name cell internal switching leakage total
    if {[llength [split $line \t]] != 6 || ![string is double -strict $total] || $total < 0} {
      close $stream
      stop_flow "cannot read line $line_number of $power_file"
    }
    dict set measured $name $total
  }
  close $stream

  set cell_watts 0.0
  set macro_watts 0.0
  set liberty_macro_watts 0.0
  set missing {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![dict exists $measured $name]} {
      if {![$master isFiller] && ![$master isEndCap]} {
        lappend missing $name
      }
      continue
    }
    set watts [dict get $measured $name]
    if {[$master isBlock]} {
      if {![dict exists $macro_mw [$master getName]]} {
        stop_flow "the specification gives no power for macro [$master getName]"
      }
      set liberty_macro_watts [expr {$liberty_macro_watts + $watts}]
      set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3 * $macro_scale}]
      set macro_watts [expr {$macro_watts + $watts}]
    } else {
      set cell_watts [expr {$cell_watts + $watts}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  if {[llength $missing] > 0} {
    stop_flow "[llength $missing] instances have no power in $power_file, first [lindex $missing 0]"
  }
  set model_watts [expr {$cell_watts + $macro_watts}]
  puts [format "func-ir: peak window of the sign-off run at rclk %.1f ps; cells %.2f mW, macros %.2f mW by the\
    specification (%.2f mW by Liberty), %.2f mW in all" $rclk_period [expr {$cell_watts * 1e3}] [expr {$macro_watts * 1e3}] \
    [expr {$liberty_macro_watts * 1e3}] [expr {$model_watts * 1e3}]]
}

# SOURCES
# Each feed point stands for its share of the strap under the bump pad.
set source_size [expr {$bump_pad / $bump_feeds_per_strap}]
set sources_file $::env(IR_SOURCES)
if {[catch {open $sources_file} stream]} {
  stop_flow "cannot read $sources_file"
}
set sources_text [read $stream]
close $stream

proc read_sources {text net} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*$" $text -> list]} {
    stop_flow "no sources.$net line in $::sources_file"
  }
  set entry {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  set points {}
  foreach {whole layer x y} [regexp -all -inline $entry $list] {
    if {$layer ne "M9"} {
      stop_flow "source of $net on $layer: only M9 feed points can be given to the solver"
    }
    lappend points [list $x $y]
  }
  regsub -all $entry $list {} rest
  if {[string trim $rest ", "] ne "" || [llength $points] == 0} {
    stop_flow "cannot read the sources of $net in $::sources_file"
  }
  return $points
}

proc points_off_grid {net points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set off {}
  foreach point $points {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend off $point
    }
  }
  return $off
}

# DROP
proc solve {net vsrc voltage_file} {
  set options [list -net $net -vsrc $vsrc]
  if {$voltage_file ne ""} {
    lappend options -voltage_file $voltage_file
  }
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid {*}$options} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    stop_flow "power grid analysis of $net: $message"
  }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $report -> drop] || ![string is double -strict $drop]
      || ![regexp {Total power\s*:\s*(\S+) W} $report -> watts] || ![string is double -strict $watts]} {
    stop_flow "no worst drop or total power in the report of $net"
  }
  return [list $drop $watts]
}

proc worst_pin {net voltage_file supply} {
  if {[catch {open $voltage_file} stream]} {
    stop_flow "no voltage file for $net"
  }
  gets $stream header
  set worst ""
  set worst_drop -1.0
  set pins 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts] || ![string is double -strict $x]} {
      close $stream
      stop_flow "cannot read line [expr {$pins + 2}] of $voltage_file"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [format "%s (%.1f, %.1f) um" $inst $x $y]
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    stop_flow "$voltage_file lists no pins"
  }
  return [list $worst_drop $worst $pins]
}

# Every feed point must lie on an M9 strap of its net, since the solver would move it to the
# nearest node of the grid without a word.
set liberty_drops {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  set points [read_sources $sources_text $net]
  set off [points_off_grid $net $points]
  if {[llength $off] > 0} {
    puts "FAIL $mode-ir sources: [llength $off] of [llength $points] $net feed points lie on no $net M9\
      wire, first at [lindex $off 0] um"
    exit 1
  }
  dict set feed_points $net [llength $points]
  set stream [open $out/$net.vsrc w]
  foreach point $points {
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" {*}$point $source_size $volts]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts

  # with Liberty's macro power, for comparison
  if {$mode eq "shift"} {
    dict set liberty_drops $net [lindex [solve $net $out/$net.vsrc ""] 0]
  }
}

if {$mode eq "shift"} {
  foreach {inst watts} $macro_powers {
    set_pdnsim_inst_power -inst $inst -power $watts
  }
}
set failed 0
foreach net {VDD VSS} {
  lassign [solve $net $out/$net.vsrc $out/${net}_voltage.csv] drop solved_watts
  if {abs($solved_watts - $model_watts) > 0.01 * $model_watts} {
    stop_flow [format "the solver took %.2f mW for $net, not the %.2f mW modelled" \
      [expr {$solved_watts * 1e3}] [expr {$model_watts * 1e3}]]
  }
  lassign [worst_pin $net $out/${net}_voltage.csv $supply] pin_drop worst_place pins
  if {$pin_drop > $drop} {
    set drop $pin_drop
  }

  # The drop of the resistive grid is linear in its current, so the factored load is solved at
  # 1.0 and scaled.
  set pct [expr {100.0 * $drop / $supply}]
  set factored_pct [expr {$load_factor * $pct}]
  set place [format "$mode-ir: %s fed at %d points; worst %.2f mV (%.3f%%) at 1.0 x load, at %s of %d pins" \
    $net [dict get $feed_points $net] [expr {$drop * 1e3}] $pct $worst_place $pins]
  if {$mode eq "shift"} {
    set liberty_pct [expr {100.0 * $load_factor * [dict get $liberty_drops $net] / $supply}]
    append place [format "; with the macros' Liberty power %.3f%% at %.2f x" $liberty_pct $load_factor]
  }
  puts $place
  set figure [format "%.3f%% %s%% (%.2f mV at %.2f x %.2f mW)" $factored_pct $limit_pct \
    [expr {$load_factor * $drop * 1e3}] $load_factor [expr {$model_watts * 1e3}]]
  if {$factored_pct <= $limit_pct} {
    puts "PASS $mode-ir $net $figure"
  } else {
    puts "FAIL $mode-ir $net $figure"
    set failed 1
  }
}
exit $failed
