# STAGE REPORTS
# Paths and a summary at each loaded corner, written as STAGE_*.rpt and STAGE_summary.txt.
proc report_stage_timing {reports stage} {
  set summary [open $reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
      -digits 1 > $reports/${stage}_setup_paths_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 200 -format end -digits 1 \
      > $reports/${stage}_setup_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 \
      > $reports/${stage}_hold_paths_$corner.rpt
    puts $summary [format "setup_wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    puts $summary [format "setup_tns_ps_%s %.1f" $corner \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    puts $summary [format "hold_wns_ps_%s %.1f" $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    puts $summary [format "hold_tns_ps_%s %.1f" $corner \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_latency > $reports/${stage}_clock_latency.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
      if {[regexp {^(hold\d+|eco_hold\w*)$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  puts $summary "cells $cells"
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
}

# EXTRACTED PARASITICS
# The timer takes extracted wires only from a SPEF file, read once for each loaded corner.
proc read_extracted_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
