set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

# The first library read sets the units (ps, fF), so the macros' ns views come last.
foreach vt $::env(SYNTH_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $kit_dir/fakeregfile_128x64.lib
read_liberty $kit_dir/fakeregfile_64x64.lib

# Every flop needs a scan twin for the swap after the floorplan, where DFFHQNx1 to x3 become SDFH.
# DFFHQx4 and the falling-edge flops have none, and latches and scan flops come only from scan
# insertion. DFFASRHQNx1 stays for the reset synchronizers, which are never swapped.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# The kit's fast RVT view describes XOR2 and XNOR2 with other timing arcs than its slow view, and
# a timer that loads both corners drops those fast arcs, so hold repair would not see them.
set_dont_use {XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN

set parameters {}
if {[info exists ::env(SKID_DEPTH)] && $::env(SKID_DEPTH) ne ""} {
  lappend parameters -parameter SKID_DEPTH=$::env(SKID_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Registers keep the names and polarity of the RTL, so that equivalence and the sign-off RTL
# check pair them one to one. Modules stay only to count cells by unit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO22x1* || ref_name =~ INVx1*} *]

set module_of {}
foreach instance [get_cells -hierarchical -filter {is_hierarchical == true} *] {
  regsub {(__[0-9a-f]+|\$.*)$} [get_property $instance ref_name] {} module
  dict set module_of [get_full_name $instance] $module
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS

synthesize -seed $::env(SYNTH_SEED) -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

# REPORTS

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 2000 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt

# CELLS BY MODULE AND THRESHOLD

# Each cell counts for the innermost module instance around it (path separator / after synthesis).
# Macros are counted apart.
set counts {}
set vt_counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts [list macros $master]
    continue
  }
  set path [get_full_name $cell]
  set module top
  while {[set cut [string last / $path]] >= 0} {
    set path [string range $path 0 [expr {$cut - 1}]]
    set dotted [string map {/ .} $path]
    if {[dict exists $module_of $path]} {
      set module [dict get $module_of $path]
      break
    } elseif {[dict exists $module_of $dotted]} {
      set module [dict get $module_of $dotted]
      break
    }
  }
  dict incr counts [list $module cells]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts [list $module registers]
  }
  if {[regexp {^(BUF|INV|HB|TIE)} $master]} {
    dict incr counts [list $module buffers]
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    error "no threshold flavour in the cell name $master"
  }
  dict incr vt_counts $vt
}

set instances {}
dict for {path module} $module_of {
  dict incr instances $module
}

set report [open $out_dir/module_cells.tsv w]
puts $report "module\tinstances\tcells\tregisters\tbuffers_inverters_ties"
set total 0
foreach key [lsort [dict keys $counts]] {
  lassign $key module kind
  if {$kind ne "cells"} continue
  set cells [dict get $counts $key]
  set registers [expr {[dict exists $counts [list $module registers]] ? [dict get $counts [list $module registers]] : 0}]
  set buffers [expr {[dict exists $counts [list $module buffers]] ? [dict get $counts [list $module buffers]] : 0}]
  set count [expr {[dict exists $instances $module] ? [dict get $instances $module] : 1}]
  puts $report "$module\t$count\t$cells\t$registers\t$buffers"
  incr total $cells
}
puts $report "total\t-\t$total\t-\t-"
dict for {key number} $counts {
  if {[lindex $key 0] eq "macros"} {
    puts $report "macro [lindex $key 1]\t$number\t-\t-\t-"
  }
}
close $report

set report [open $out_dir/vt_share.txt w]
dict for {vt number} $vt_counts {
  puts $report [format "%-3s %6d %5.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}
close $report
