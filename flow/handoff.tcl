source flow/settings.tcl
source flow/guards.tcl

set view $::env(HANDOFF_VIEW)
if {$view in {lib lib_check sdc sdc_check}} {
  source flow/read_libraries.tcl
}
set_thread_count 4
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

# PROCEDURES
proc read_file_text {file} {
  if {![file readable $file]} {
    stop_flow "cannot read $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc port_names {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    lappend names [$port getName]
  }
  return [lsort $names]
}

# The kit's extraction rules have one process corner, so every loaded corner reads the same file.
proc read_wires {spef} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Copies an SDC with every file that it sources from its own folder written in place, and leaves
# out the set_driving_cell lines. Returns the number of lines left out.
proc copy_constraints {file folder stream} {
  set dropped 0
  foreach line [split [read_file_text $file] "\n"] {
    if {[regexp {^\s*set\s+constraints_dir\s} $line]} {
      puts $stream [list set constraints_dir $folder]
    } elseif {[regexp {^\s*source\s+\$constraints_dir/(\S+)\s*$} $line -> name]} {
      incr dropped [copy_constraints $folder/$name $folder $stream]
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        stop_flow "a set_driving_cell line in $file goes on over several lines"
      }
      incr dropped
    } else {
      puts $stream $line
    }
  }
  return $dropped
}

proc write_constraints_without_drivers {source target} {
  set stream [open $target w]
  set dropped [copy_constraints $source [file normalize [file dirname $source]] $stream]
  close $stream
  if {$dropped == 0} {
    stop_flow "$source sets no driving cell, so nothing was left out"
  }
  if {[regexp {set_driving_cell} [read_file_text $target]]} {
    stop_flow "$target still sets a driving cell"
  }
  puts "constraints: $dropped set_driving_cell lines left out of $target"
}

# Worst setup and hold slack at each loaded corner, in ps.
proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend slacks [$scene name] $side [format %.2f [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
    }
  }
  return $slacks
}

# A written constraint file must read back with no message at all, so every warning counts here.
proc reread_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    stop_flow "reading $file: $message"
  }
  set warnings [regexp -all -line -nocase {^.*(warning|error|not found|is empty|does nothing).*$} $report]
  if {$warnings > 0} {
    stop_flow "$warnings messages while reading $file"
  }
  puts "constraints: $file read back with no message"
}

# LIBERTY CHECK
# Every port once, and the clock flag exactly on the ports that the constraints clock.
proc check_liberty {file} {
  set text [read_file_text $file]
  set cells [regexp -all -line {^\s*cell\s*\(} $text]
  if {$cells != 1} {
    stop_flow "$file holds $cells cells, not one"
  }
  set pins {}
  set clock_pins {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      lappend pins $name
    } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      if {$pin eq ""} {
        stop_flow "$file sets a clock flag outside a pin"
      }
      lappend clock_pins $pin
    }
  }
  if {[llength $pins] != [llength [lsort -unique $pins]]} {
    stop_flow "$file names a pin more than once"
  }
  set expected [port_names]
  set missing [lmap name $expected {if {$name in $pins} continue; set name}]
  set extra [lmap name $pins {if {$name in $expected} continue; set name}]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    stop_flow "$file lacks [llength $missing] ports ([lrange $missing 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set clock_ports [lsort $clock_ports]
  if {[lsort $clock_pins] ne $clock_ports} {
    stop_flow "$file flags [lsort $clock_pins] as clocks, where the constraints clock $clock_ports"
  }
  puts "liberty: [llength $pins] pins of [llength $expected] ports, clocks [join $clock_pins {, }]"
}

# LEF CHECK
proc check_lef {file} {
  set text [read_file_text $file]
  set dbu [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    stop_flow "$file gives no SIZE"
  }
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
    stop_flow "$file gives $width by $height um, where the die is $die_width by $die_height"
  }
  set pins {}
  foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
    lappend pins $name
  }
  set ports [port_names]
  set missing [lmap name $ports {if {$name in $pins} continue; set name}]
  if {[llength $missing] > 0} {
    stop_flow "$file lacks [llength $missing] ports ([lrange $missing 0 4])"
  }
  set others [lmap name $pins {if {$name in $ports} continue; set name}]
  puts "lef: $width by $height um, [llength $pins] pins, [llength $ports] of them ports, others [join $others {, }]"
}

# VIEWS
switch -- $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    check_lef $::env(HANDOFF_LEF)
  }
  lef_check {
    check_lef $::env(HANDOFF_LEF)
  }
  netlist {
    # The block has no supply ports, so VDD and VSS get ports here, in this session only, for the
    # netlist to match the supply pins of the abstract.
    foreach {name type} {VDD POWER VSS GROUND} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        stop_flow "the block has no net $name"
      }
      if {[llength [$net getBTerms]] == 0} {
        set port [odb::dbBTerm_create $net $name]
        $port setIoType INOUT
        $port setSigType $type
      }
    }
    set fill_masters {}
    foreach flavour {R L SL} {
      foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_$flavour
      }
    }
    write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $fill_masters] $::env(HANDOFF_NETLIST)
  }
  lib {
    if {[llength $corners] != 1} {
      stop_flow "a timing model takes one corner, not $corners"
    }
    set corner [lindex $corners 0]
    write_constraints_without_drivers $::env(HANDOFF_MODE_SDC) $::env(HANDOFF_LIB_SDC)
    read_wires $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_LIB_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB)
    check_liberty $::env(HANDOFF_LIB)
  }
  lib_check {
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_LIB_SDC)
    check_liberty $::env(HANDOFF_LIB)
  }
  sdc {
    read_wires $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_MODE_SDC)
    write_sdc $::env(HANDOFF_SDC)
    set stream [open $::env(HANDOFF_SLACK) w]
    puts $stream [worst_slacks]
    close $stream
  }
  sdc_check {
    read_wires $::env(HANDOFF_SPEF)
    reread_constraints $::env(HANDOFF_SDC)
    set expected [string trim [read_file_text $::env(HANDOFF_SLACK)]]
    set found [worst_slacks]
    puts "slack when written: $expected"
    puts "slack read back:    $found"
    if {$found ne $expected} {
      stop_flow "$::env(HANDOFF_SDC) does not time the block as the constraints it was written from"
    }
  }
  default {
    stop_flow "no view $view"
  }
}
