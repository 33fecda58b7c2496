source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
set_thread_count 2

set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply 0.63                            ;# V, SS corner

# GRID CHANGES
if {[info exists ::env(IR_GRID_CHANGE)] && $::env(IR_GRID_CHANGE) ne ""} {
  source $::env(IR_GRID_CHANGE)
}
if {[info exists ::env(IR_SAVE_DB)] && $::env(IR_SAVE_DB) ne ""} {
  write_db $::env(IR_SAVE_DB)
}

# SHEET RESISTANCE
# The kit's per-micron values at minimum width become ohm a square, and M8 and M9, which the kit
# leaves without resistance, take M7's, as sign-off's grid model does.
set stream [open $platform_dir/setRC.tcl]
set kit_rc [read $stream]
close $stream
foreach {whole kind layer kohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $kit_rc] {
  set tech_layer [$tech findLayer $layer]
  if {$kind eq "layer"} {
    $tech_layer setResistance [expr {$kohms * 1e3 * [$tech_layer getWidth] / double($dbu)}]
  } else {
    $tech_layer setResistance [expr {$kohms * 1e3}]
  }
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# LOAD
# Every instance takes its power from the file as it stands, macros included.
set power_file $::env(IR_POWER)
if {[catch {open $power_file} stream]} {
  stop_flow "cannot read $power_file"
}
gets $stream header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  close $stream
  stop_flow "$power_file does not start with the expected header"
}
set watts 0.0
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  set fields [split $line \t]
  lassign $fields name cell internal switching leakage total
  if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
    close $stream
    stop_flow "cannot read line $line_number of $power_file"
  }
  if {$total == 0} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    close $stream
    stop_flow "$name of $power_file is not in the layout"
  }
  set_pdnsim_inst_power -inst $name -power $total
  set watts [expr {$watts + $total}]
}
close $stream
puts [format "grid-ir: %.2f mW of instance power from %s" [expr {$watts * 1e3}] $power_file]

# SOURCES
# The feed points of sign-off, each standing for its share of the strap under the bump pad.
set source_size [expr {$bump_pad / $bump_feeds_per_strap}]
set stream [open $::env(IR_SOURCES)]
set sources_text [read $stream]
close $stream

# DROP
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*$" $sources_text -> list]} {
    stop_flow "no sources.$net in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
  if {[llength $points] == 0} {
    stop_flow "no M9 feed points of $net in $::env(IR_SOURCES)"
  }
  set stream [open $out/$net.vsrc w]
  foreach {whole x y} $points {
    puts $stream [format "%s, %s, %.3f, %.3f" $x $y $source_size $volts]
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage $volts
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/${net}_voltage.csv} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed || ![regexp {Worstcase IR drop:\s*(\S+) V} $report -> drop]} {
    stop_flow "power grid analysis of $net: $message"
  }

  # worst instance pin
  set stream [open $out/${net}_voltage.csv]
  gets $stream
  set worst_drop -1.0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y pin_volts
    set pin_drop [expr {$net eq "VDD" ? $supply - $pin_volts : $pin_volts}]
    if {$pin_drop > $worst_drop} {
      set worst_drop $pin_drop
      set worst [format "%s (%.2f, %.2f)" $inst $x $y]
    }
  }
  close $stream
  if {$worst_drop > $drop} {
    set drop $worst_drop
  }
  puts [format "grid-ir: %s %.3f%% %.2f mV, worst pin %s %.2f mV, %.2f mW" $net [expr {100.0 * $drop / $supply}] \
    [expr {$drop * 1e3}] $worst [expr {$worst_drop * 1e3}] [expr {$watts * 1e3}]]
}
