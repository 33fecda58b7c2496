source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
set_thread_count 4

set net $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCE
# The kit gives wires in ohm per micron at the minimum width and vias per cut, which become ohm
# per square and per cut here. M8 and M9 have none in the kit and take M7's, as sign-off does.
set stream [open $platform_dir/setRC.tcl]
set kit_rc [read $stream]
close $stream
set dbu [$block getDbUnitsPerMicron]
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
foreach layer {M1 M2 M7 M9 V4 V8} {
  set ohms [[$tech findLayer $layer] getResistance]
  if {$ohms <= 0} {
    stop_flow "no resistance for $layer"
  }
  puts [format "ir-layers: %s %.3f ohm" $layer $ohms]
}

# LOAD
set stream [open $::env(IR_POWER)]
gets $stream header
set watts 0.0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {$total > 0} {
    if {[$block findInst $name] eq "NULL"} {
      stop_flow "$name of $::env(IR_POWER) is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $total
    set watts [expr {$watts + $total}]
  }
}
close $stream
puts [format "ir-layers: %.2f mW of instance power" [expr {$watts * 1e3}]]

# NETWORK
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net -vsrc $::env(IR_VSRC)
write_pg_spice -net $net -vsrc $::env(IR_VSRC) $out/$net.sp
