source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
set reports $out/reports
set work $out/eco
file delete -force $work $out/eco.odb $out/eco.def $out/eco_failed.odb
file mkdir $reports $work
read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells $repair_flavours
unset_dont_use $hold_cells

# MARGINS
# A margin can be raised from the environment for one run, to see the stage at work.
proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}
set eco_hold_margin [setting ECO_HOLD_MARGIN $hold_margin]
set eco_setup_margin [setting ECO_SETUP_MARGIN $eco_setup_margin]
set eco_limit_margin [setting ECO_LIMIT_MARGIN $eco_limit_margin]
set eco_changes [setting ECO_CHANGES ""]
set limit_rows 2000
puts "eco: hold margin $eco_hold_margin ps, setup margin $eco_setup_margin ps, limit margin $eco_limit_margin %"

set hold_corners [lsearch -all -inline -not -exact $corners $timing_corner]
if {[llength $hold_corners] != 1 || $timing_corner ni $corners} {
  stop_flow "the stage needs the corners $timing_corner and one hold corner, not $corners"
}
set hold_corner [lindex $hold_corners 0]
set liberty_arguments {}
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    set file [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_*.lib*]] 0]
    lappend liberty_arguments --liberty $corner=$file
  }
}

# TIMING ON EXTRACTED WIRES
# The port delays count from the mean clock arrival, which the constraints take when they are
# read, so they are read after extraction. They are read again only after a change to a clock net,
# because a second reading in one session can take another register as the reference of the port
# delays and move port paths by a few picoseconds against a fresh session.
proc extract_and_time {spef clock_changed} {
  global platform_dir
  read_extracted_parasitics $platform_dir/rcx_patterns.rules $spef
  if {$clock_changed} {
    read_constraints $::env(FLOW_SDC)
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach {check min_max} {setup max hold min} {
      dict set slacks $check [$scene name] [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
    }
  }
  return $slacks
}

# MISS REPORTS
# Endpoints that miss, pins against their limits and the netlist around them, as tables for the
# change list. The setup rows also give the setup room at every hold miss.
proc write_miss_reports {folder} {
  global eco_hold_margin eco_setup_margin limit_rows hold_cells block

  set hold_pins {}
  set stream [open $folder/hold.tsv w]
  puts $stream "scene\tendpoint\tslack_ps"
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path_end [find_timing_paths -scenes $name -path_delay min -slack_max $eco_hold_margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      puts $stream "$name\t[get_full_name $pin]\t[get_property $path_end slack]"
      dict set hold_pins [get_full_name $pin] $pin
    }
  }
  close $stream

  set stream [open $folder/setup.tsv w]
  puts $stream "scene\tendpoint\tslack_ps"
  foreach scene [sta::scenes] {
    set name [$scene name]
    set worst {}
    foreach path_end [find_timing_paths -scenes $name -path_delay max -slack_max $eco_setup_margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set worst [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    if {[dict size $hold_pins] > 0} {
      foreach path_end [find_timing_paths -scenes $name -path_delay max -to [dict values $hold_pins] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
          dict set worst $endpoint $slack
        }
      }
    }
    foreach endpoint [dict keys $hold_pins] {
      if {![dict exists $worst $endpoint]} {
        dict set worst $endpoint none
      }
    }
    dict for {endpoint slack} $worst {
      puts $stream "$name\t$endpoint\t$slack"
    }
  }
  close $stream
  report_checks -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1 \
    -format json > $folder/setup_paths.json

  report_check_types -max_slew -max_capacitance -max_fanout -max_count $limit_rows -digits 3 \
    -no_line_splits > $folder/limits.rpt
  set stream [open $folder/limit_counts.tsv w]
  puts $stream "kind\tviolations\tworst_slack\tlimit"
  foreach {kind check} {slew slew capacitance capacitance fanout fanout} {
    puts $stream "$kind\t[sta::max_${check}_violation_count]\t[sta::max_${check}_check_slack]\t[sta::max_${check}_check_limit]"
  }
  close $stream

  set stream [open $folder/pins.tsv w]
  puts $stream "pin\tdirection\tmaster\tnet\tnet_type"
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      puts $stream "[$inst getName]/[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[[$inst getMaster] getName]\t$name\t$type"
    }
    foreach bterm [$net getBTerms] {
      puts $stream "[$bterm getName]\t[$bterm getIoType]\tport\t$name\t$type"
    }
  }
  close $stream

  set masters {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[dict exists $masters $name]} {
      continue
    }
    set hold 0
    foreach pattern $hold_cells {
      if {[string match $pattern $name]} {
        set hold 1
      }
    }
    dict set masters $name "[expr {[get_property $cell dont_use] ? 1 : 0}]\t$hold"
  }
  set stream [open $folder/masters.tsv w]
  puts $stream "master\tdont_use\thold"
  foreach name [lsort [dict keys $masters]] {
    puts $stream "$name\t[dict get $masters $name]"
  }
  close $stream
}

# CHANGE LIST
proc plan_changes {folder} {
  global liberty_arguments hold_corner timing_corner eco_hold_margin eco_setup_margin setup_margin
  global eco_limit_margin limit_rows eco_delay_cells eco_buffer
  if {[catch {exec python3 -B flow/eco_changes.py --reports $folder {*}$liberty_arguments \
                --hold-corner $hold_corner --setup-corner $timing_corner --hold-margin $eco_hold_margin \
                --setup-margin $eco_setup_margin --setup-keep $setup_margin --limit-margin $eco_limit_margin \
                --limit-rows $limit_rows --delay-cells $eco_delay_cells --buffer-cell $eco_buffer \
                --changes $folder/changes.tcl --plan $folder/plan.txt >@ stdout 2>@ stderr} message]} {
    stop_flow "change list from $folder: $message"
  }
  set plan {}
  set stream [open $folder/plan.txt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(misses|changes|inserted|resized|unfixed) (\d+)$} $line -> key value]} {
      dict set plan $key $value
    }
  }
  close $stream
  foreach key {misses changes inserted resized unfixed} {
    if {![dict exists $plan $key]} {
      stop_flow "$folder/plan.txt gives no count of $key"
    }
  }
  return $plan
}

# APPLYING CHANGES
# Only the new and resized cells are legalized, with every other cell locked, and only the nets
# whose pins changed lose their wires and are routed again.
proc net_pins {} {
  global block
  set pins {}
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
    dict set pins [$net getName] [lsort $ids]
  }
  return $pins
}

proc apply_changes {changes label} {
  global block work reports max_displacement out

  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # A name that matches nothing is only a warning of the timer, so the output is read.
  global_route -start_incremental
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $changes]} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop_flow "applying $changes: $message"
  }
  set unmatched [regexp -all -line -nocase {^.*not found.*$} $log]
  if {$unmatched > 0} {
    stop_flow "$unmatched names in $changes match nothing in the design"
  }

  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
      dict set changed $name $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed $name $inst
    }
  }
  set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]

  # LEGALIZE THE CHANGED CELLS
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/eco_legality.rpt
  if {[catch {global_route -end_incremental} message]} {
    write_db $out/eco_failed.odb
    stop_flow "global route of the changes ($label): $message"
  }

  # ROUTE THE CHANGED NETS
  set pins_after [net_pins]
  set touched {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set wires 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  set clock_nets 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  puts "eco $label: $added cells added, $resized resized, $removed removed, [dict size $touched] nets changed\
    ($clock_nets of them clock nets), $wires wires removed"

  set drc_report $work/${label}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    stop_flow "the router wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "eco $label: detailed route $violations violations"
  if {$violations > 0} {
    write_db $out/eco_failed.odb
    stop_flow "detailed route of the changes ($label) left $violations violations, listed in $drc_report"
  }
  set unrouted {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    write_db $out/eco_failed.odb
    stop_flow "[llength $unrouted] changed nets have no wire after routing: [lrange $unrouted 0 4]"
  }
  set antennas [check_antennas -report_file $work/${label}_antennas.rpt]
  if {$antennas > 0} {
    stop_flow "$antennas antenna violations after the changes ($label), listed in $work/${label}_antennas.rpt"
  }
  return [list $added $resized $removed $clock_nets]
}

# BEFORE
extract_and_time $work/route.spef 1
report_stage_timing $reports eco_before
set before [worst_slacks]
set totals {added 0 resized 0 removed 0}
proc count_changes {counts} {
  global totals
  foreach key {added resized removed} value [lrange $counts 0 2] {
    dict incr totals $key $value
  }
  return [expr {[lindex $counts 3] > 0}]
}

# GIVEN CHANGES
# A change list from the environment (a functional or metal-only change) is applied first, and the
# rounds below repair what it leaves.
set changed 0
if {$eco_changes ne ""} {
  if {![file readable $eco_changes]} {
    stop_flow "cannot read the change list $eco_changes"
  }
  set clock_changed [count_changes [apply_changes $eco_changes given]]
  extract_and_time $work/given.spef $clock_changed
  set changed 1
}

# COMPUTED CHANGES
# A round reports the misses, computes their change list and applies it. The round after the last
# one allowed only checks that nothing misses.
set round 0
while 1 {
  incr round
  set folder $work/round$round
  file mkdir $folder
  write_miss_reports $folder
  set plan [plan_changes $folder]
  if {[dict get $plan misses] == 0} {
    break
  }
  if {$round > $eco_rounds} {
    stop_flow "[dict get $plan misses] misses are left after $eco_rounds rounds, listed in $folder"
  }
  if {[dict get $plan changes] == 0} {
    stop_flow "[dict get $plan misses] misses and no change for any of them, listed in $folder/plan.txt"
  }
  set clock_changed [count_changes [apply_changes $folder/changes.tcl round$round]]
  extract_and_time $work/round$round.spef $clock_changed
  set changed 1
}

# OUTPUTS
if {$changed} {
  write_db $out/eco.odb
} else {
  file copy -force $::env(ECO_IN) $out/eco.odb
}
write_def $out/eco.def
report_stage_timing $reports eco
set after [worst_slacks]

set summary [open $reports/eco_summary.txt w]
if {!$changed} {
  puts $summary "nothing to change: no misses on the routed layout, eco.odb is a copy of it"
}
puts $summary "rounds [expr {$round - 1}]"
puts $summary "given_changes [expr {$eco_changes eq "" ? "none" : $eco_changes}]"
puts $summary "hold_margin_ps $eco_hold_margin"
dict for {key value} $totals {
  puts $summary "cells_$key $value"
}
foreach check {hold setup} {
  dict for {corner slack} [dict get $before $check] {
    puts $summary [format "%s_wns_ps_%s %.1f -> %.1f" $check $corner $slack [dict get $after $check $corner]]
  }
}
close $summary
