proc stop_flow {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

# CONSTRAINTS
# The timer only warns about a name that matches nothing, so its report is captured and read.
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    stop_flow "reading $file: $message"
  }
  set unmatched [regexp -all -line -nocase {^.*(not found|is empty|does nothing).*$} $report]
  if {$unmatched > 0} {
    stop_flow "$unmatched constraint lines in $file match nothing"
  }
}

# After the tree the timer also lists input ports that drive nothing (unused bits of a bus) as
# unconstrained endpoints. Those are reported and passed. Anything else stops the flow.
proc check_endpoints {report_file} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set report [sta::redirect_string_end]
  set stream [open $report_file w]
  puts $stream $report
  close $stream
  set block [ord::get_db_block]

  # Spare flops have their clock tied low. The spare list is their only exemption.
  set spares {}
  set spare_file [file join $::env(FLOW_OUT) spare_cells.txt]
  if {[file exists $spare_file]} {
    set stream [open $spare_file]
    while {[gets $stream line] >= 0} {
      if {![string match "#*" $line]} {
        dict set spares [lindex $line 0] 1
      }
    }
    close $stream
  }

  set real 0
  set idle {}
  set spare_pins 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp -nocase {warning} $line]} {
      if {[regexp -nocase {warning} $line] && ![regexp -nocase {unconstrained endpoints|unclocked register} $line]} {
        incr real
      }
      continue
    }
    if {[regexp {^([^/]+)/[^/]+$} $name -> owner] && [dict exists $spares $owner]} {
      incr spare_pins
      continue
    }
    set port [$block findBTerm $name]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      lappend idle $name
    } else {
      incr real
    }
  }
  if {[llength $idle] > 0} {
    puts "endpoints: [llength $idle] input ports drive nothing: [lrange $idle 0 9]"
  }
  if {$spare_pins > 0} {
    puts "endpoints: $spare_pins unclocked pins of spare cells"
  }
  if {$real > 0} {
    puts $report
    stop_flow "unconstrained endpoints or unclocked registers, listed in $report_file"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      stop_flow "macro $name is not fixed"
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_flow "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      stop_flow "macro $name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
      stop_flow "macro $name is off the placement sites"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        stop_flow "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros checked: [llength $macros]"
  return [llength $macros]
}

# SUPPLIES
# The block has no supply pins, because sign-off feeds it at the bumps, so the grid is checked without terminals.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    stop_flow "$unconnected supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
      stop_flow "supply net $net: $message"
    }
  }
}

# Scan flops are held where they stand while the tree builder and the legalizer place new cells,
# so that no flop leaves the slice whose group clock it hangs on.
proc hold_scan_flops {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_scan_flops {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_holding_flops {max_displacement} {
  set held [hold_scan_flops]
  detailed_placement -max_displacement $max_displacement
  release_scan_flops $held
}

# IDLE CELLS
# Rebuffering in timing-driven placement can leave an inverter whose output reaches nothing. Such a
# cell only loads a working net, so it is removed, and the removal repeats for any driver it idles.
# Spare cells drive nothing by design and are never touched.
proc remove_idle_cells {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match "spare_*" [$inst getName]]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set loaded 1
        }
      }
      if {$outputs > 0 && !$loaded} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach inst $idle {
      lappend removed "[$inst getName] ([[$inst getMaster] getName])"
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "idle cells: [llength $removed] removed[expr {[llength $removed] > 0 ? ": [lrange $removed 0 9]" : ""}]"
}
