source flow/settings.tcl
source flow/guards.tcl

set view $::env(HANDOFF_VIEW)
if {$view in {lib lib_check sdc sdc_check ports ports_check}} {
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

# PORT BUDGETS ON THE CLOCK PINS
# The mode constraints count each port budget from the clock arrival at a reference register.
# These procedures rewrite them as delays from the edge at the block's own clock pin, at one corner.

# Early and late latency of the clock's rising edge at a register clock pin, in ps.
proc reference_latency {name clock} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    stop_flow "the reference pin $name is not in the netlist"
  }
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set report [sta::redirect_string_end]
  set pattern "\\([string map {[ \\[ ] \\]} $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $report -> early late]} {
    stop_flow "no rising edge of $clock reaches $name"
  }
  set rise [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] * 1e12}]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Input delays add the latency, output delays take it off. A maximum takes the late arrival of
# an input's reference and the early one of an output's, as the timer does for the reference pin.
proc plain_delay {command value side latency} {
  lassign $latency early late
  switch -- $command,$side {
    set_input_delay,max  { return [expr {$value + $late}] }
    set_input_delay,min  { return [expr {$value + $early}] }
    set_output_delay,max { return [expr {$value - $early}] }
    set_output_delay,min { return [expr {$value - $late}] }
  }
  stop_flow "no rule for $command -$side"
}

# Writes the mode constraints without the library of each driving cell, so that they read at any
# corner, and returns their lines.
proc constraints_at_corner {source target} {
  set lines [split [read_file_text $source] "\n"]
  set stream [open $target w]
  foreach line $lines {
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $stream $line
  }
  close $stream
  return [split [read_file_text $target] "\n"]
}

# Writes the ports-only constraints and a file of the derates that they leave out.
proc write_port_constraints {lines source target derates_file corner} {
  set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -[a-z_]+)*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  set latencies {}
  set body {}
  set derates {}
  set rewritten 0
  foreach line $lines {
    # The file constrains the block wherever it is instantiated, so it names no current design.
    if {[regexp {^# (generated-by|libraries):} $line] || [regexp {^current_design } $line]} {
      continue
    }
    if {[regexp {^set_timing_derate } $line]} {
      lappend derates $line
      continue
    }
    if {![regexp {reference_pin} $line]} {
      lappend body $line
      continue
    }
    if {![regexp $delay_pattern $line -> command value clock options pin ports]} {
      stop_flow "cannot rewrite the reference pin in: $line"
    }
    set sides [regexp -all -inline {\-(?:min|max)\M} $options]
    if {[llength $sides] != 1} {
      stop_flow "a delay with a reference pin gives no single -min or -max: $line"
    }
    set side [string range [lindex $sides 0] 1 end]
    if {![dict exists $latencies $pin]} {
      dict set latencies $pin [list $clock {*}[reference_latency $pin $clock]]
    }
    lassign [dict get $latencies $pin] reference_clock early late
    if {$reference_clock ne $clock} {
      stop_flow "$pin serves as reference for $reference_clock and $clock"
    }
    set value [plain_delay $command $value $side [list $early $late]]
    lappend body [format "%s %.4f -clock \[get_clocks {%s}\]%s %s" $command $value $clock $options $ports]
    incr rewritten
  }
  if {$rewritten == 0} {
    stop_flow "$source names no reference pin"
  }
  if {[llength $derates] == 0} {
    stop_flow "$source sets no derate"
  }

  set stream [open $target w]
  puts $stream "# Constraints of $::design on its ports only, at corner $corner, written by flow/handoff.tcl"
  puts $stream "# from [file tail $source]. Each port budget counts from the edge at the block's clock pin,"
  puts $stream "# which is the budget plus the latency at $corner of the reference register that the mode"
  puts $stream "# constraints name. The block's derates are left out."
  dict for {pin latency} $latencies {
    lassign $latency clock early late
    puts $stream [format "# %s: reference %s, latency %.3f ps early, %.3f ps late" $clock $pin $early $late]
  }
  puts $stream [join $body "\n"]
  close $stream

  set stream [open $derates_file w]
  puts $stream [join $derates "\n"]
  close $stream
  dict for {pin latency} $latencies {
    lassign $latency clock early late
    puts [format "ports: %s latency at %s %.3f ps early, %.3f ps late, reference %s" $clock $corner $early $late $pin]
  }
  puts "ports: $rewritten port delays rewritten, [llength $derates] derates left out"
}

# Worst setup and hold slack through every port, in ps, as {port {max min ...}}: with the clock
# reconvergence credit, without it, and without it and without the paths between clocks. The last
# step makes those paths false, so it comes last in the session.
proc port_slacks {} {
  set ports [concat [all_inputs] [all_outputs]]
  set slacks {}
  foreach step {credit plain within} {
    set ::sta_crpr_enabled [expr {$step eq "credit"}]
    if {$step eq "within"} {
      foreach from [all_clocks] {
        foreach to [all_clocks] {
          if {$from ne $to} {
            set_false_path -from $from -to $to
          }
        }
      }
    }
    foreach port $ports {
      foreach side {slack_max slack_min} {
        set value [get_property $port $side]
        if {[string is double -strict $value] && abs($value) < 1e20} {
          set value [format %.3f $value]
        } else {
          set value none
        }
        dict lappend slacks [get_full_name $port] $value
      }
    }
  }
  return $slacks
}

proc same_slack {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b}]
  }
  return [expr {abs($a - $b) <= 0.011}]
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
  ports {
    if {[llength $corners] != 1} {
      stop_flow "port constraints take one corner, not $corners"
    }
    set corner [lindex $corners 0]
    read_wires $::env(HANDOFF_SPEF)
    set work $::env(HANDOFF_WORK)
    file mkdir $work
    set lines [constraints_at_corner $::env(HANDOFF_SDC) $work/flat.sdc]
    read_constraints $work/flat.sdc
    write_port_constraints $lines $::env(HANDOFF_SDC) $::env(HANDOFF_PORTS_SDC) $work/derates.sdc $corner
    set stream [open $work/port_slack.txt w]
    dict for {port values} [port_slacks] {
      puts $stream "$port $values"
    }
    close $stream
  }
  ports_check {
    # The derates of the mode constraints, then the ports-only file, in a fresh session. Without
    # the clock reconvergence credit every port must time exactly as with the reference pins.
    # Where a port's worst path runs between clocks under a bound that ignores clock latency, the
    # reference latency drops out of the mode constraints but stays in a plain delay, so there
    # only the timing within each clock must agree, and the port is reported.
    set work $::env(HANDOFF_WORK)
    read_wires $::env(HANDOFF_SPEF)
    read_constraints $work/derates.sdc
    reread_constraints $::env(HANDOFF_PORTS_SDC)
    set expected {}
    foreach line [split [string trim [read_file_text $work/port_slack.txt]] "\n"] {
      dict set expected [lindex $line 0] [lrange $line 1 end]
    }
    set found [port_slacks]
    if {[lsort [dict keys $found]] ne [lsort [dict keys $expected]]} {
      stop_flow "$::env(HANDOFF_PORTS_SDC) is timed on other ports than the mode constraints"
    }
    set differing {}
    set crossing {}
    set credit 0.0
    dict for {port values} $found {
      lassign $values credit_max credit_min plain_max plain_min within_max within_min
      lassign [dict get $expected $port] flat_credit_max flat_credit_min flat_plain_max flat_plain_min \
        flat_within_max flat_within_min
      foreach value [list $within_max $within_min] reference [list $flat_within_max $flat_within_min] {
        if {![same_slack $value $reference]} {
          lappend differing "$port $value/$reference"
        }
      }
      if {![same_slack $plain_max $flat_plain_max] || ![same_slack $plain_min $flat_plain_min]} {
        if {[same_slack $flat_plain_max $flat_within_max] && [same_slack $flat_plain_min $flat_within_min]} {
          lappend differing "$port $plain_max/$flat_plain_max $plain_min/$flat_plain_min"
        } else {
          lappend crossing [format "%s %s/%s %s/%s" $port $plain_max $flat_plain_max $plain_min $flat_plain_min]
        }
        continue
      }
      foreach value [list $credit_max $credit_min] reference [list $flat_credit_max $flat_credit_min] {
        if {$value ne "none" && $reference ne "none"} {
          if {$value > $reference + 0.011} {
            lappend differing "$port $value/$reference"
          }
          set credit [expr {max($credit, $reference - $value)}]
        }
      }
    }
    if {[llength $differing] > 0} {
      stop_flow "$::env(HANDOFF_PORTS_SDC) does not time the ports as the mode constraints: [llength $differing] slacks differ ([lrange $differing 0 5])"
    }
    foreach entry $crossing {
      puts "ports: apart on a path between clocks, setup and hold slack here/with reference pins: $entry"
    }
    puts [format "ports: %s times %d ports as the mode constraints, up to %.3f ps pessimistic by the clock reconvergence credit, %d ports apart where a path between clocks ignores clock latency" \
      [file tail $::env(HANDOFF_PORTS_SDC)] [dict size $found] $credit [llength $crossing]]
  }
  default {
    stop_flow "no view $view"
  }
}
