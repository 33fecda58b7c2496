source flow/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set clock rclk
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# LAYOUT AND VIEWS
if {![file readable $::env(CLOCK_DEF)]} {
  fail "unreadable: cannot read $::env(CLOCK_DEF)"
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(CLOCK_DEF)

# Functional mode, so every group mux passes rclk, with the slow corner's macro derates.
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# A routed layout is extracted. A placed one is estimated, with clock wires on the layer that the
# tree was built for.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CLOCK_SPEF)
  read_spef $::env(CLOCK_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Every rising-edge register on rclk, and both clock pins of every macro, with the late arrival at SS.
set sinks [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk wclk} {
      lappend sinks [get_pins "[$inst getName]/$pin"]
    }
  }
}
set arrivals {}
set macro_pins 0
foreach pin [lsort -unique $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e6} {
    puts "FAIL macros     no $clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr macro_pins
  }
}
if {[llength $arrivals] == 0} {
  fail "unreadable: no register of $clock found"
}

# FIGURES
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "clock %s: %d sinks, %d of them macro clock pins, parasitics %s" $clock [llength $arrivals] \
  $macro_pins $parasitics]
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
  puts [format "  %6.1f ps at %s" {*}$entry]
}

set failed 0
set verdict [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}]
puts [format "%s insertion  %.1f ps (at most %.0f)" $verdict $latest $max_insertion]
if {$verdict eq "FAIL"} {
  set failed 1
}
set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
puts [format "%s skew       %.1f ps (at most %.0f)" $verdict $skew $max_skew]
if {$verdict eq "FAIL"} {
  set failed 1
}
exit $failed
