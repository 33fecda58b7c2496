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
