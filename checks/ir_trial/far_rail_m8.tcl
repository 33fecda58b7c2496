# Each region is {far_net x_min y_min x_max y_max} in um. In it, every second M8 strap of the other
# net, whose centre lies within y_min to y_max, becomes a strap of far_net between x_min and x_max.
# The vias of the old net on that stretch are removed and far_net's M7 and M9 straps are joined to
# it with the vias that the grid already uses for that net.
if {![info exists far_rail_m8]} {
  set far_rail_m8 {{VSS 0.0 0.0 86.0 39.0} {VDD 118.7 0.0 204.66 39.0}}
}
set far_rail_every 2
set far_rail_gap 1.0                       ;# um, spacing of 2.0 um M8 strap ends

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc create_via_like {swire template x y} {
  lassign [$template getViaXY] origin_x origin_y
  set shift_x [expr {$origin_x - ([$template xMin] + [$template xMax]) / 2}]
  set shift_y [expr {$origin_y - ([$template yMin] + [$template yMax]) / 2}]
  set via [$template getBlockVia]
  if {$via eq "NULL"} {
    set via [$template getTechVia]
  }
  odb::dbSBox_create $swire $via [expr {$x + $shift_x}] [expr {$y + $shift_y}] STRIPE
}

proc move_m8_stretch {far_name x_min y_min x_max y_max every gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {x_min y_min x_max y_max gap} {
    set $name [expr {round([set $name] * $dbu)}]
  }
  set far [$block findNet $far_name]
  set near [$block findNet [expr {$far_name eq "VSS" ? "VDD" : "VSS"}]]
  set far_wire [lindex [$far getSWires] 0]
  set m8 [[ord::get_db_tech] findLayer M8]

  # shapes of each net
  foreach role {near far} {
    set net [set $role]
    set straps($role) {}
    set vias($role) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layers [via_layers $box]
          if {"M8" in $layers} {
            lappend vias($role) [list $box $layers]
          }
        } else {
          lappend straps($role,[[$box getTechLayer] getName]) $box
        }
      }
    }
  }
  foreach layers {{M7 M8} {M8 M9}} {
    set template($layers) ""
    foreach entry $vias(far) {
      if {[lindex $entry 1] eq $layers} {
        set template($layers) [lindex $entry 0]
        break
      }
    }
    if {$template($layers) eq ""} {
      stop_flow "no [join $layers -] via of $far_name to copy"
    }
  }

  # near-net M8 straps in the band, every second one taken
  set tracks {}
  foreach box $straps(near,M8) {
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre >= $y_min && $centre <= $y_max && [$box xMax] > $x_min && [$box xMin] < $x_max} {
      lappend tracks [list $centre $box]
    }
  }
  set moved 0
  set index 0
  foreach track [lsort -integer -index 0 $tracks] {
    incr index
    if {$index % $every != 0} {
      continue
    }
    lassign $track centre box
    set bottom [$box yMin]
    set top [$box yMax]
    set left [expr {max([$box xMin], $x_min)}]
    set right [expr {min([$box xMax], $x_max)}]
    set old_left [$box xMin]
    set old_right [$box xMax]
    set near_wire [$box getSWire]

    # cut the near strap
    odb::dbSBox_destroy $box
    if {$left - $gap > $old_left} {
      odb::dbSBox_create $near_wire $m8 $old_left $bottom [expr {$left - $gap}] $top STRIPE
    } else {
      set left $old_left
    }
    if {$right + $gap < $old_right} {
      odb::dbSBox_create $near_wire $m8 [expr {$right + $gap}] $bottom $old_right $top STRIPE
    } else {
      set right $old_right
    }
    foreach entry $vias(near) {
      set via [lindex $entry 0]
      if {[info exists removed($via)]} {
        continue
      }
      set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$via_y > $bottom && $via_y < $top && [$via xMax] > $left - $gap && [$via xMin] < $right + $gap} {
        odb::dbSBox_destroy $via
        set removed($via) 1
      }
    }

    # far strap and its vias
    odb::dbSBox_create $far_wire $m8 $left $bottom $right $top STRIPE
    foreach {layer layers} {M7 {M7 M8} M9 {M8 M9}} {
      foreach strap $straps(far,$layer) {
        set width [expr {[$strap xMax] - [$strap xMin]}]
        set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        if {[$strap yMin] <= $bottom && [$strap yMax] >= $top && $width < [$strap yMax] - [$strap yMin]
            && $x - $width / 2 >= $left && $x + $width / 2 <= $right} {
          create_via_like $far_wire $template($layers) $x $centre
        }
      }
    }
    incr moved
  }
  return $moved
}

foreach region $far_rail_m8 {
  lassign $region far_name x_min y_min x_max y_max
  set moved [move_m8_stretch $far_name $x_min $y_min $x_max $y_max $far_rail_every $far_rail_gap]
  puts [format "far-rail: %d M8 straps given to %s from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $moved $far_name $x_min $y_min $x_max $y_max]
}
