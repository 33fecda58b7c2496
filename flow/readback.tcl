set view $::env(READBACK_VIEW)
set top $::env(READBACK_TOP)
set platform_dir $::env(PLATFORM_DIR)

# PROCEDURES
proc fail {message} {
  puts stderr "readback failed: $message"
  exit 1
}

proc pass {message} {
  puts "readback: $message"
}

proc read_text {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc reader {} {
  if {[info commands ::ord::openroad_version] ne ""} {
    return "OpenROAD [ord::openroad_version]"
  }
  return "OpenSTA [sta::version]"
}

# Runs a command with its report captured. Any message that names a warning, an error or an object
# that matches nothing fails the read.
proc read_quietly {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    puts $report
    fail "$what: $message"
  }
  set pattern {^.*(warning|error|not found|is empty|does nothing|unknown).*$}
  set count [regexp -all -line -nocase $pattern $report]
  if {$count > 0} {
    regexp -line -nocase $pattern $report first
    puts $report
    fail "$what gave $count messages, the first: $first"
  }
  return $report
}

# The kit's cells and macros at a corner. Their own warnings are the kit's and are not judged here.
proc read_kit_libraries {corner {corner_option {}}} {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      sta::redirect_string_begin
      set failed [catch {read_liberty {*}$corner_option [lindex $files 0]} message]
      sta::redirect_string_end
      if {$failed} {
        fail "reading [lindex $files 0]: $message"
      }
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    sta::redirect_string_begin
    set failed [catch {read_liberty {*}$corner_option $::platform_dir/lib/NLDM/$macro.lib} message]
    sta::redirect_string_end
    if {$failed} {
      fail "reading $macro.lib: $message"
    }
  }
}

proc read_netlist {file} {
  read_quietly "reading $file" read_verilog $file
  read_quietly "linking $::top" link_design $::top
}

# Ports of the pin-order file: {name {direction layer x y}}, and the die.
proc pin_orders {file} {
  set pins {}
  set die {}
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^die (\S+) (\S+)$} $line -> width height]} {
      set die [list $width $height]
    } elseif {[regexp {^\s*\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name direction layer x y]} {
      dict set pins $name [list [string tolower $direction] $layer $x $y]
    }
  }
  if {[dict size $pins] == 0 || $die eq ""} {
    fail "$file lists no pins or no die"
  }
  return [list $pins $die]
}

# Bit-level ports of a Liberty cell: {name direction}.
proc liberty_bits {cell} {
  set bits {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set bits [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set bits [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  return $bits
}

proc box_layer {box} {
  set layer [$box getTechLayer]
  return [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}

proc clock_names {} {
  return [lsort [lmap clock [all_clocks] {get_name $clock}]]
}

proc expect_clocks {file} {
  set expected [lsort $::env(READBACK_CLOCKS)]
  if {[clock_names] ne $expected} {
    fail "$file makes the clocks [clock_names], not $expected"
  }
}

# A one-instance top around the timing model, with the block's ports as its own.
proc write_model_top {cell file} {
  set buses {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        regexp {\[(\d+)\]$} [get_name $member] -> index
        lappend indices $index
        set direction [get_property $member direction]
      }
      $members finish
      dict set buses [get_name $port] [list $direction "\[[lindex $indices 0]:[lindex $indices end]\] "]
    } else {
      dict set buses [get_name $port] [list $direction ""]
    }
  }
  $ports finish
  set stream [open $file w]
  puts $stream "module ${::top}_top ([join [dict keys $buses] {, }]);"
  dict for {name port} $buses {
    lassign $port direction range
    puts $stream "  $direction $range$name;"
  }
  puts $stream "  $::top u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc worst_slack {side} {
  set report [read_quietly "timing" report_worst_slack -$side -digits 3]
  if {[regexp {worst slack (?:max |min )?(\S+)} $report -> slack] && [string is double -strict $slack] && abs($slack) < 1e20} {
    return "[format %.1f $slack] ps"
  }
  return "no path"
}

# VIEWS
switch -- $view {
  lef {
    lassign [pin_orders $::env(READBACK_PINS)] pins die
    read_quietly "reading the technology" read_lef $::env(READBACK_TECH_LEF)
    read_quietly "reading $::env(READBACK_LEF)" read_lef $::env(READBACK_LEF)
    set db [ord::get_db]
    set masters {}
    foreach library [$db getLibs] {
      foreach master [$library getMasters] {
        lappend masters $master
      }
    }
    if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $top} {
      fail "$::env(READBACK_LEF) holds [llength $masters] cells, not $top alone"
    }
    set master [lindex $masters 0]
    if {[$master getType] ne "BLOCK"} {
      fail "$top is of class [$master getType], not BLOCK"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lassign $die die_width die_height
    if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
      fail "$top is $width by $height um, where the pin orders give a die of $die_width by $die_height"
    }

    # Signal pins against the pin orders, supply pins by their straps on the top layer
    set signals {}
    set supplies {}
    set off_shape {}
    foreach term [$master getMTerms] {
      set name [$term getName]
      if {[$term getSigType] in {POWER GROUND}} {
        set top_shapes 0
        foreach pin [$term getMPins] {
          foreach box [$pin getGeometry] {
            if {[box_layer $box] eq "M9"} {
              incr top_shapes
            }
          }
        }
        lappend supplies "$name with $top_shapes M9 shapes"
        continue
      }
      lappend signals $name
      if {![dict exists $pins $name]} {
        continue
      }
      lassign [dict get $pins $name] direction layer x y
      if {[string tolower [$term getIoType]] ne $direction} {
        fail "$name is [$term getIoType] in the abstract and $direction in the pin orders"
      }
      set on_shape 0
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[box_layer $box] eq $layer
              && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
              && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
            set on_shape 1
          }
        }
      }
      if {!$on_shape} {
        lappend off_shape $name
      }
    }
    set missing [lmap name [dict keys $pins] {if {$name in $signals} continue; set name}]
    set extra [lmap name $signals {if {[dict exists $pins $name]} continue; set name}]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
      fail "the abstract lacks [llength $missing] pins of the pin orders ([lrange $missing 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
    }
    if {[llength $supplies] != 2} {
      fail "the abstract has [llength $supplies] supply pins, not VDD and VSS"
    }
    if {[llength $off_shape] > 0} {
      fail "[llength $off_shape] pins of the pin orders lie off their abstract shape ([lrange $off_shape 0 4])"
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] {box_layer $box}]]
    pass [format "%s %s: %s of class BLOCK, %.3f by %.3f um, %d pins (%d signals, %s), obstructions on %s" \
      [file tail $::env(READBACK_LEF)] [reader] $top $width $height [llength [$master getMTerms]] \
      [llength $signals] [join $supplies { and }] [join $obstructions { }]]
    pass [format "%s %s: %d pins, each on the layer and inside a shape of its pin in %s" \
      [file tail $::env(READBACK_PINS)] [reader] [dict size $pins] [file tail $::env(READBACK_LEF)]]
  }

  liberty {
    set file $::env(READBACK_LIB)
    lassign [pin_orders $::env(READBACK_PINS)] pins die
    read_quietly "reading $file" read_liberty $file
    set cells [get_lib_cells */*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
      fail "$file holds [llength $cells] cells, not $top alone"
    }
    set cell [lindex $cells 0]
    set bits [liberty_bits $cell]
    set missing [lmap name [dict keys $pins] {if {[dict exists $bits $name]} continue; set name}]
    set extra [lmap name [dict keys $bits] {if {[dict exists $pins $name]} continue; set name}]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
      fail "$file lacks [llength $missing] ports ([lrange $missing 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
    }
    dict for {name direction} $bits {
      if {$direction ne [lindex [dict get $pins $name] 0]} {
        fail "$name is $direction in $file and [lindex [dict get $pins $name] 0] in the pin orders"
      }
    }

    # Arcs by role. Every output needs a clock-to-output arc and every input a setup check,
    # except the clocks, the inputs that the mode holds constant and those that drive nothing.
    set roles {}
    set checked {}
    set launched {}
    set clocks {}
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      dict incr roles $role
      set to [get_name [$arcs to]]
      switch -- $role {
        setup { lappend checked $to }
        "Reg Clk to Q" { lappend launched $to }
        "max clock tree path" { lappend clocks $to }
      }
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [lsort $::env(READBACK_CLOCKS)]} {
      fail "$file models the clocks $clocks, not [lsort $::env(READBACK_CLOCKS)]"
    }
    set idle [split [string trim [read_text $::env(READBACK_IDLE)]] "\n"]
    set exempt [concat $clocks $::env(READBACK_STATIC) $idle]
    set unchecked {}
    set unlaunched {}
    dict for {name direction} $bits {
      if {$direction eq "input" && $name ni $checked && $name ni $exempt} {
        lappend unchecked $name
      }
      if {$direction eq "output" && $name ni $launched} {
        lappend unlaunched $name
      }
    }
    set exempt_checked [lmap name [concat $::env(READBACK_STATIC) $idle] {if {$name ni $checked} continue; set name}]
    if {[llength $unchecked] > 0 || [llength $unlaunched] > 0 || [llength $exempt_checked] > 0} {
      fail "$file checks no setup on [llength $unchecked] inputs ([lrange $unchecked 0 4]), launches no arc to [llength $unlaunched] outputs ([lrange $unlaunched 0 4]) and checks [llength $exempt_checked] held or idle inputs ([lrange $exempt_checked 0 4])"
    }
    set arc_count [tcl::mathop::+ {*}[dict values $roles]]
    set described [join [lmap {role count} $roles {format "%d %s" $count $role}] {, }]
    pass [format "%s %s: cell %s, %d pins, %d arcs (%s), clocks %s, no check on %s and on %d inputs that drive nothing" \
      [file tail $file] [reader] $top [dict size $bits] $arc_count $described [join $clocks {, }] \
      [join $::env(READBACK_STATIC) {, }] [llength $idle]]
  }

  spef {
    read_kit_libraries SS
    read_netlist $::env(READBACK_NETLIST)
    set nets [llength [get_nets *]]
    read_quietly "reading $::env(READBACK_SPEF)" read_spef $::env(READBACK_SPEF)
    set report [read_quietly "annotation" report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      puts $report
      fail "cannot read the annotation report"
    }
    if {$partial > 0} {
      puts $report
      fail "$partial drivers are partly annotated"
    }

    # A driver without parasitics is accepted only where its net has no load.
    set listed [regexp -all -inline -line {^ (\S+)$} $report]
    set loaded {}
    set seen 0
    foreach {line name} $listed {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        fail "the annotation report names $name, which is not in the netlist"
      }
      incr seen
      set net [get_nets -of_objects $pin]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $outputs] > 0} {
        lappend loaded $name
      }
    }
    if {$seen != $unannotated} {
      fail "the annotation report counts $unannotated unannotated drivers and lists $seen"
    }
    if {[llength $loaded] > 0} {
      fail "[llength $loaded] drivers with loads have no parasitics ([lrange $loaded 0 4])"
    }
    pass [format "%s %s: read onto %s with no message, %d nets, %d drivers without parasitics, each driving no load, none partly annotated" \
      [file tail $::env(READBACK_SPEF)] [reader] [file tail $::env(READBACK_NETLIST)] $nets $unannotated]
  }

  sdc {
    # The mode constraints were written with the slow and fast corners loaded, and they name the
    # slow library in their driving cells.
    set file $::env(READBACK_SDC)
    set corners $::env(READBACK_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      read_kit_libraries $corner [list -corner $corner]
    }
    read_netlist $::env(READBACK_NETLIST)
    read_quietly "reading $file" read_sdc $file
    expect_clocks $file
    set text [read_text $file]
    set delays [regexp -all -line {^set_(input|output)_delay } $text]
    set references [llength [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]]
    pass [format "%s %s: read onto %s at %s with no message, clocks %s, %d port delays from %d reference pins" \
      [file tail $file] [reader] [file tail $::env(READBACK_NETLIST)] [join $corners { and }] \
      [join [clock_names] {, }] $delays $references]
  }

  ports_sdc {
    set file $::env(READBACK_SDC)
    read_kit_libraries $::env(READBACK_CORNER)
    read_quietly "reading $::env(READBACK_MODEL)" read_liberty $::env(READBACK_MODEL)
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
      fail "$::env(READBACK_MODEL) gives [llength $cells] cells named $top"
    }
    set wrapper $::env(READBACK_WORK)/[file rootname [file tail $file]]_top.v
    write_model_top [lindex $cells 0] $wrapper
    read_quietly "reading $wrapper" read_verilog $wrapper
    read_quietly "linking ${top}_top" link_design ${top}_top
    read_quietly "reading $file" read_sdc $file
    expect_clocks $file
    set text [read_text $file]
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $text]} {
      fail "$file names objects inside the block"
    }

    # The model's delay arcs hold no on-chip variation, so the block's own derates go on them
    # here, as an integrator must put them. Its check arcs already hold them.
    set derates {}
    foreach side {early late} {
      if {![regexp -line "^set_timing_derate -$side (\\S+)\$" [read_text $::env(READBACK_FLAT_SDC)] -> factor]} {
        fail "$::env(READBACK_FLAT_SDC) sets no $side derate for the whole block"
      }
      set_timing_derate -cell_delay -$side $factor [lindex $cells 0]
      lappend derates $factor
    }
    set summary [format "worst slack through the model %s setup and %s hold with derates %s" \
      [worst_slack max] [worst_slack min] [join $derates /]]

    # Each port against the flat timing of the same constraints, without the clock reconvergence
    # credit. Clock pins, ports without a delay and ports whose worst path runs between clocks
    # are left out.
    if {[info exists ::env(READBACK_FLAT_SLACK)]} {
      set delayed [lsort -unique [regexp -all -inline {set_(?:input|output)_delay [^\n]*\[get_ports \{[^\}]+\}\]} $text]]
      set delayed [lsort -unique [lmap line $delayed {regexp {\{([^\}]+)\}\]$} $line -> name; set name}]]
      set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
      set compared 0
      set apart 0
      set largest 0.0
      set far {}
      foreach line [split [string trim [read_text $::env(READBACK_FLAT_SLACK)]] "\n"] {
        lassign $line name - - plain_max plain_min within_max within_min
        if {$name ni $delayed || $name in $sources} {
          continue
        }
        if {$plain_max ne $within_max || $plain_min ne $within_min} {
          incr apart
          continue
        }
        set port [get_ports $name]
        foreach side {slack_max slack_min} flat [list $plain_max $plain_min] {
          set value [get_property $port $side]
          set timed [expr {[string is double -strict $value] && abs($value) < 1e20}]
          if {$flat eq "none" && !$timed} {
            continue
          }
          if {$flat eq "none" || !$timed} {
            lappend far "$name $side model $value flat $flat"
            continue
          }
          set difference [expr {abs($value - $flat)}]
          set largest [expr {max($largest, $difference)}]
          if {$difference > $::env(READBACK_MODEL_TOLERANCE)} {
            lappend far [format "%s %s model %.1f flat %.1f" $name $side $value $flat]
          }
        }
        incr compared
      }
      if {[llength $far] > 0} {
        fail "the model times [llength $far] port slacks apart from the flat timing by more than $::env(READBACK_MODEL_TOLERANCE) ps ([lrange $far 0 3])"
      }
      append summary [format ", %d ports within %.1f ps of the flat timing, %d left out on paths between clocks" \
        $compared $largest $apart]
    } else {
      append summary ", not compared with the flat timing, because the model holds the functional mode only"
    }
    pass [format "%s %s: read with no message onto %s in a one-instance top, clocks %s, %s" \
      [file tail $file] [reader] [file tail $::env(READBACK_MODEL)] [join [clock_names] {, }] $summary]
  }

  default {
    fail "no view $view"
  }
}
