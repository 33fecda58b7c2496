# SPARE CELLS
# Groups of spare gates on an even grid over the core, so that a later fix can be made in metal
# alone. The kit has no two-input mux, so an AO22 stands for it, with the group's inverter making
# the second select. Every input is tied low by the group's own tie cell and no output is used.
# The spares join no scan chain and no clock tree, and are fixed before routing.
set spare_columns 6
set spare_rows 4
set spare_masters {
  inv1 INVx1_ASAP7_75t_R
  inv2 INVx2_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  nand2 NAND2xp5_ASAP7_75t_R
  nor2 NOR2xp33_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  oai22 OAI22xp5_ASAP7_75t_R
  mux2 AO22x1_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# MACRO KEEP-OUTS
# A group may not stand on a macro or in the channel at its pins, where hold buffers go.
set keep_out {}
set margin [expr {round($macro_channel * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc spare_point_clear {x y keep_out} {
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# GROUPS
# A point on a macro moves toward the core's vertical centre line until it is clear.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {round(1.0 * $dbu)}]
set spare_insts {}
set group 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
    set direction [expr {$x < $centre_x ? $step : -$step}]
    while {![spare_point_clear $x $y $keep_out]} {
      set x [expr {$x + $direction}]
    }

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tielo]
    set low [odb::dbNet_create $block spare_${group}_low]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $low
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie

    set offset [[$tie getMaster] getWidth]
    foreach {kind master_name} $spare_masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        stop_flow "spare cells: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${group}_$kind]

      # A flop's clock pin is of the clock type, and left floating it is a register that no mode
      # clocks. It is tied with the other inputs.
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      lappend spare_insts $inst
    }
    incr group
  }
}

# LEGALIZATION
# Every other cell is locked, so only the spares find free sites.
set is_spare {}
foreach inst $spare_insts {
  dict set is_spare [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_spare [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 10}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# SPARE LIST
set spare_list [open $out/spare_cells.txt w]
puts $spare_list "# spare cells of popayan_pd: instance, master, lower-left x and y in um"
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  puts $spare_list [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spare_list
puts "spare cells: $group groups, [llength $spare_insts] cells"
