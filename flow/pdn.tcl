source flow/settings.tcl
source flow/guards.tcl
source flow/read_libraries.tcl
set_thread_count $thread_count

set out $::env(FLOW_OUT)
read_db $::env(PDN_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SCAN FLOPS
if {$::env(SCAN_SWAP)} {
  source flow/scan_swap.tcl
}
write_def $out/swapped.def

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Straps on M8 and M9 follow the bump grid, not the core edge. The pitch divides the bump pitch
# and the bump lies midway between a VSS and a VDD strap, so every bump footprint covers three
# straps of each rail, whichever rail the bump carries. Offsets are to strap centres.
set die [$block getDieArea]
lassign $bump_origin bump_x bump_y
set bump_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu + $bump_x}]
set bump_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu + $bump_y}]
foreach {layer strap origin start} [list M8 $strap_m8 $bump_y $core_y M9 $strap_m9 $bump_x $core_x] {
  lassign $strap width pitch
  set ground_centre [expr {$origin - $pitch / 4.0}]
  set offset [expr {fmod($ground_centre - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] -starts_with GROUND
}

# Vias between M6 and M7 and between M8 and M9 get a wider cut pitch, because the default arrays
# there break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros carry their supply on M4 stripes under an M4 obstruction, so M5 straps cross them.
lassign $macro_strap_m5 width pitch offset
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# FAR RAIL ON M8
# At each corner queue macro one rail's bump is about 25 um away and the other's 50 to 70 um, and
# most of the far rail's drop lies on M8. There, every second M8 strap of the near rail is given
# to the far rail between the bounds in far_rail_m8, with vias to that rail's M7 and M9 straps.
# The M9 straps and the feed points under the bumps do not change.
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
  set moved [move_m8_stretch $far_name $x_min $y_min $x_max $y_max 2 $far_rail_gap]
  if {$moved == 0} {
    stop_flow "no M8 strap given to $far_name in $region"
  }
  puts [format "pdn: %d M8 straps given to %s from (%.1f, %.1f) to (%.1f, %.1f) um" \
    $moved $far_name $x_min $y_min $x_max $y_max]
}

check_supplies

# FEED STRAPS
set straps [open $out/feed_straps.txt w]
puts $straps "die [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      puts $straps [format "strap %s %.3f %.3f %.3f %.3f" $net \
        [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}
close $straps

write_db $out/pdn.odb
