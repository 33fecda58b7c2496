source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
read_db $::env(FINAL_IN)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fill_masters {}
foreach flavour {R L SL} {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports/final_legality.rpt
check_supplies

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_master $fill_masters] $out/final.v

# TIMING ON EXTRACTED WIRES
# The constraints are read after extraction, so that port delays count from the extracted mean
# clock arrival.
read_extracted_parasitics $platform_dir/rcx_patterns.rules $out/final.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
report_stage_timing $reports final
