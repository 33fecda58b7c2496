source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_db $::env(ROUTE_IN)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells $repair_flavours

# GLOBAL ROUTE
# Crowding is judged here. The router fails on overflow, and detailed routing starts only from a
# route without it.
if {[catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db $out/global_route_failed.odb
  stop_flow "global route: $message"
}

# The port delays count from the mean clock arrival, which the constraints take when they are read,
# so they are read again on every new estimate of the wires.
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_repair_cells $repair_flavours
remove_idle_cells
legalize_holding_flops $max_displacement
check_placement -verbose -report_file_name $reports/route_legality.rpt
if {[catch {global_route -end_incremental} message]} {
  write_db $out/global_route_failed.odb
  stop_flow "global route after repair: $message"
}
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports global_route_repaired
write_db $out/global_route.odb

# Detailed routing starts only from timing within a few percent of the period.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "global route: worst setup slack %.1f ps" $setup_slack]
if {$setup_slack < $route_start_slack} {
  stop_flow [format "setup slack %.1f ps on the global routes is below %.1f ps" $setup_slack $route_start_slack]
}

# DETAILED ROUTE
# The router lists the violations it leaves in its report, which must exist and be empty.
set drc_report $reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  stop_flow "the router wrote no report $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $out/route_failed.odb
  stop_flow "detailed route left $violations violations, listed in $drc_report"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must find nothing.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "antennas: $antennas violations"
if {$antennas > 0} {
  stop_flow "$antennas antenna violations, listed in $reports/route_antennas.rpt"
}

write_db $out/route.odb
