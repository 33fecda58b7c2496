# PROCEDURES
proc scan_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: the block has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  error "scan stitch: the clock passes [scan_name $inst] ([[$inst getMaster] getName]), which has no clock input"
}

proc scan_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan stitch: [scan_name $inst] has no output"
}

# Returns the clock port behind a net and the gating cells on the way, nearest the port first.
proc scan_clock_source {net} {
  global scan_clock_memo
  if {[info exists scan_clock_memo($net)]} {
    return $scan_clock_memo($net)
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set scan_clock_memo($net) [list [$port getName] {}]
      return $scan_clock_memo($net)
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan stitch: clock net [scan_name $net] has no driver"
  }
  set inst [$driver getInst]
  set upstream [scan_clock_source [[scan_clock_input $inst] getNet]]
  set scan_clock_memo($net) [list [lindex $upstream 0] [concat [lindex $upstream 1] [list $inst]]]
  return $scan_clock_memo($net)
}

proc scan_new_inst {block master_name name x y} {
  set master [[$block getDataBase] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: $master_name is not in the loaded LEF"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "scan stitch: cannot create $name"
  }
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes a net that drives nothing, with the cells that drove only it.
proc scan_drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set sole 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        set sole 0
      }
    }
    if {!$sole} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend upstream [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $upstream] {
    scan_drop_dangling $input
  }
}

# Nearest row place for a cell centre between west and east, searching rows outwards from y.
proc scan_row_place {segments row_ys x y half west east} {
  set nearest 0
  foreach row_y $row_ys {
    if {$row_y > $y} {
      break
    }
    incr nearest
  }
  for {set step 0} {$step < 40} {incr step} {
    foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
      if {$index < 0 || $index >= [llength $row_ys]} {
        continue
      }
      set row_y [lindex $row_ys $index]
      foreach segment [dict get $segments $row_y] {
        set low [expr {max([lindex $segment 0] + $half, $west)}]
        set high [expr {min([lindex $segment 1] - $half, $east)}]
        if {$low <= $high} {
          return [list [expr {min(max($x, $low), $high)}] $row_y]
        }
      }
    }
  }
  return ""
}

proc scan_slice {x edges_name count} {
  upvar $edges_name edge
  for {set g [expr {$count - 1}]} {$g > 0} {incr g -1} {
    if {$x >= $edge($g)} {
      return $g
    }
  }
  return 0
}

proc scan_serpentine {entries row_height north_first} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set order {}
  set rank 0
  set row_keys [lsort -integer [dict keys $rows]]
  if {$north_first} {
    set row_keys [lsort -integer -decreasing $row_keys]
  }
  foreach row $row_keys {
    set sorted [lsort -integer -index 1 [lsort -index 3 [dict get $rows $row]]]
    if {$rank % 2} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    incr rank
  }
  return $order
}

proc scan_clock_mux {block name functional shift select select_n x y flavour} {
  set mux [scan_new_inst $block AO22x2_ASAP7_75t_$flavour ${name}_mux $x $y]
  set output [odb::dbNet_create $block $name]
  scan_connect [$mux findITerm A1] $functional
  scan_connect [$mux findITerm A2] $select_n
  scan_connect [$mux findITerm B1] $shift
  scan_connect [$mux findITerm B2] $select
  scan_connect [$mux findITerm Y] $output
  return [list $mux $output]
}

# The stitch runs in a procedure of its own, so that its variables leave the caller's alone.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group_count 4
  set chains_per_group 4
  set cfg_group 1                          ;# slice of the register port, west of rclk
  set chains_file build/flow/scan_chains.txt
  if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
  }
  if {[info exists ::scan_chains_file]} {
    set chains_file $::scan_chains_file
  }

  # SCAN FLOPS AND CLOCK SOURCES
  set register_cells [all_registers -cells -edge_triggered]
  set scan_flops {}
  foreach cell $register_cells {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
  if {[llength $scan_flops] < $group_count * $chains_per_group} {
    error "scan stitch: only [llength $scan_flops] scan flops; run the scan swap first"
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $scan_flops 0] getMaster] getName] -> cell_flavour

  set register_root {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set source [scan_clock_source [$iterm getNet]]
    dict set register_root [$iterm getInst] [lindex $source 0]
  }

  set flop_root {}
  set flop_path {}
  set flop_x {}
  set flop_y {}
  foreach inst $scan_flops {
    set source [scan_clock_source [[$inst findITerm CLK] getNet]]
    lassign $source root path
    if {$root ne "rclk" && $root ne "cfg_clk"} {
      error "scan stitch: [scan_name $inst] is clocked from $root"
    }
    dict set flop_root $inst $root
    dict set flop_path $inst $path
    lassign [scan_centre $inst] x y
    dict set flop_x $inst $x
    dict set flop_y $inst $y
  }

  # CROSSING RECEIVERS
  # A chain must not end on a flop whose D input is reached from another clock's
  # registers, because scan_out would then load a synchronizer first stage.
  foreach root {rclk cfg_clk} {
    set reached($root) {}
    set queue {}
    foreach inst [dict keys $register_root] {
      if {[dict get $register_root $inst] ne $root} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set net [lindex $queue $next]
      if {[dict exists $reached($root) $net]} {
        continue
      }
      dict set reached($root) $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $register_root $inst]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set receivers {}
  foreach inst $scan_flops {
    set data [[$inst findITerm D] getNet]
    set own [dict get $flop_root $inst]
    foreach root {rclk cfg_clk} {
      if {$root ne $own && $data ne "NULL" && [dict exists $reached($root) $data]} {
        dict set receivers $inst 1
      }
    }
  }
  puts "scan stitch: [dict size $receivers] scan flops receive data from the other clock"

  # CHAIN LENGTHS AND GROUP SIZES
  set chain_count [expr {$group_count * $chains_per_group}]
  set total [llength $scan_flops]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  for {set g 0} {$g < $group_count} {incr g} {
    set long [expr {$extra / $group_count + ($g < $extra % $group_count ? 1 : 0)}]
    set group_size($g) 0
    for {set k 0} {$k < $chains_per_group} {incr k} {
      set c [expr {$g * $chains_per_group + $k}]
      set chain_length($c) [expr {$base + ($k < $long ? 1 : 0)}]
      incr group_size($g) $chain_length($c)
    }
  }

  # SLICES
  # Every flop under a clock gate joins the group of the slice that holds the gate's median
  # flop, so the gate moves onto that group's mux whole and is never copied. Each slice edge
  # is set near its equal-count position where the cluster flops carried over it, and the
  # ungated flops moved across it to even the counts, travel least. The cfg_clk flops all
  # join the cfg group, which takes that many fewer rclk flops.
  set cfg_flops {}
  set ungated {}
  set clusters {}
  foreach inst $scan_flops {
    set path [dict get $flop_path $inst]
    if {[dict get $flop_root $inst] eq "cfg_clk"} {
      lappend cfg_flops $inst
    } elseif {[llength $path] == 0} {
      lappend ungated [list $inst [dict get $flop_x $inst] [scan_name $inst]]
    } else {
      dict lappend clusters [lindex $path 0] $inst
    }
  }
  if {[llength $cfg_flops] > $group_size($cfg_group)} {
    error "scan stitch: [llength $cfg_flops] cfg_clk flops do not fit group $cfg_group of $group_size($cfg_group)"
  }
  for {set g 0} {$g < $group_count} {incr g} {
    set take($g) $group_size($g)
  }
  set take($cfg_group) [expr {$group_size($cfg_group) - [llength $cfg_flops]}]

  set ungated [lsort -integer -index 1 [lsort -index 2 $ungated]]
  set ungated_xs {}
  foreach entry $ungated {
    lappend ungated_xs [lindex $entry 1]
  }
  set cluster_xs {}
  set cluster_median {}
  set rclk_xs $ungated_xs
  dict for {gate insts} $clusters {
    set xs {}
    foreach inst $insts {
      lappend xs [dict get $flop_x $inst]
    }
    set xs [lsort -integer $xs]
    dict set cluster_xs $gate $xs
    dict set cluster_median $gate [lindex $xs [expr {[llength $xs] / 2}]]
    lappend rclk_xs {*}$xs
  }
  set rclk_xs [lsort -integer $rclk_xs]

  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_x0 [$core xMin]
  set window [expr {25 * $dbu}]
  set step [expr {8 * $site_width}]
  set slice_edge(0) $core_x0
  set slice_edge($group_count) [$core xMax]
  set west_target 0
  for {set b 1} {$b < $group_count} {incr b} {
    incr west_target $take([expr {$b - 1}])
    set equal [expr {([lindex $rclk_xs [expr {$west_target - 1}]] + [lindex $rclk_xs $west_target]) / 2}]
    set equal [expr {$core_x0 + round(double($equal - $core_x0) / $site_width) * $site_width}]
    set best ""
    for {set edge [expr {$equal - $window}]} {$edge <= $equal + $window} {incr edge $step} {
      set ungated_west [expr {[lsearch -sorted -integer -bisect $ungated_xs [expr {$edge - 1}]] + 1}]
      set west_count $ungated_west
      set travel 0
      dict for {gate xs} $cluster_xs {
        if {[dict get $cluster_median $gate] < $edge} {
          incr west_count [llength $xs]
          if {[lindex $xs end] >= $edge} {
            foreach x $xs {
              if {$x >= $edge} {
                incr travel [expr {$x - $edge}]
              }
            }
          }
        } elseif {[lindex $xs 0] < $edge} {
          foreach x $xs {
            if {$x < $edge} {
              incr travel [expr {$edge - $x}]
            }
          }
        }
      }
      set surplus [expr {$west_count - $west_target}]
      if {$surplus > $ungated_west || -$surplus > [llength $ungated_xs] - $ungated_west} {
        continue
      }
      if {$surplus > 0} {
        foreach x [lrange $ungated_xs [expr {$ungated_west - $surplus}] [expr {$ungated_west - 1}]] {
          incr travel [expr {$edge - $x}]
        }
      } else {
        foreach x [lrange $ungated_xs $ungated_west [expr {$ungated_west - $surplus - 1}]] {
          incr travel [expr {$x - $edge}]
        }
      }
      set offset [expr {abs($edge - $equal)}]
      if {$best eq "" || $travel < [lindex $best 1] || ($travel == [lindex $best 1] && $offset < [lindex $best 2])} {
        set best [list $edge $travel $offset]
      }
    }
    if {$best eq ""} {
      error "scan stitch: no edge for slice $b within [expr {$window / $dbu}] um of x [expr {double($equal) / $dbu}] um"
    }
    set slice_edge($b) [lindex $best 0]
  }
  for {set g 0} {$g < $group_count} {incr g} {
    if {$slice_edge([expr {$g + 1}]) - $slice_edge($g) < 10 * $dbu} {
      error "scan stitch: slice $g is under 10 um wide"
    }
  }

  # GROUP MEMBERS
  set carried 0
  for {set g 0} {$g < $group_count} {incr g} {
    set members($g) {}
    set loose($g) {}
  }
  dict for {gate insts} $clusters {
    set g [scan_slice [dict get $cluster_median $gate] slice_edge $group_count]
    foreach inst $insts {
      lappend members($g) $inst
      if {[scan_slice [dict get $flop_x $inst] slice_edge $group_count] != $g} {
        incr carried
      }
    }
  }
  foreach entry $ungated {
    lappend loose([scan_slice [lindex $entry 1] slice_edge $group_count]) [lindex $entry 0]
  }

  # Counts are evened from west to east with the ungated flops nearest each edge.
  set balanced 0
  for {set g 0} {$g < $group_count - 1} {incr g} {
    set next [expr {$g + 1}]
    set surplus [expr {[llength $members($g)] + [llength $loose($g)] - $take($g)}]
    if {$surplus > 0} {
      if {$surplus > [llength $loose($g)]} {
        error "scan stitch: group $g has $surplus flops too many and too few ungated ones"
      }
      set loose($next) [concat [lrange $loose($g) end-[expr {$surplus - 1}] end] $loose($next)]
      set loose($g) [lrange $loose($g) 0 end-$surplus]
    } elseif {$surplus < 0} {
      if {-$surplus > [llength $loose($next)]} {
        error "scan stitch: group $g lacks [expr {-$surplus}] flops and group $next has too few ungated ones"
      }
      set loose($g) [concat $loose($g) [lrange $loose($next) 0 [expr {-$surplus - 1}]]]
      set loose($next) [lrange $loose($next) [expr {-$surplus}] end]
    }
    incr balanced [expr {abs($surplus)}]
  }
  for {set g 0} {$g < $group_count} {incr g} {
    lappend members($g) {*}$loose($g)
    if {[llength $members($g)] != $take($g)} {
      error "scan stitch: group $g holds [llength $members($g)] rclk flops, not $take($g)"
    }
  }
  puts "scan stitch: [dict size $clusters] gated clusters, $carried of their flops carried into the slice of their gate"
  puts "scan stitch: $balanced ungated flops moved across slice edges to even the groups"

  # CFG_CLK FLOPS
  # The register port straddles the centre line, so its cfg_clk flops are moved into
  # their slice as one cluster, keeping its shape where it fits.
  set margin [expr {$dbu * 1}]
  set low [expr {$slice_edge($cfg_group) + $margin}]
  set high [expr {$slice_edge([expr {$cfg_group + 1}]) - $margin}]
  set cluster_low {}
  set cluster_high {}
  foreach inst $cfg_flops {
    set x [dict get $flop_x $inst]
    if {$cluster_low eq "" || $x < $cluster_low} { set cluster_low $x }
    if {$cluster_high eq "" || $x > $cluster_high} { set cluster_high $x }
  }
  if {[llength $cfg_flops] > 0} {
    set scale 1.0
    if {$cluster_high - $cluster_low > $high - $low} {
      set scale [expr {double($high - $low) / ($cluster_high - $cluster_low)}]
    }
    set shift 0
    if {$cluster_low < $low} {
      set shift [expr {$low - $cluster_low}]
    } elseif {$cluster_low + $scale * ($cluster_high - $cluster_low) > $high} {
      set shift [expr {$high - $cluster_low - $scale * ($cluster_high - $cluster_low)}]
    }
    foreach inst $cfg_flops {
      set x [expr {int($cluster_low + $shift + $scale * ([dict get $flop_x $inst] - $cluster_low))}]
      set location [$inst getLocation]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [lindex $location 1]
      dict set flop_x $inst $x
      lappend members($cfg_group) $inst
    }
  }
  # EDGE CLEARANCE
  # Flops are kept a clearance inside their slice edges, so that legalization and
  # repair after the stitch, which move cells by less than that, leave every flop in
  # its slice. A moved flop goes onto a row segment with room for it inside the
  # slice, because rows stop short of the macros and their halos.
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set clearance [expr {$dbu * 1}]
  set nudged 0
  for {set g 0} {$g < $group_count} {incr g} {
    set west [expr {$slice_edge($g) + $clearance}]
    set east [expr {$slice_edge([expr {$g + 1}]) - $clearance}]
    foreach inst $members($g) {
      dict set flop_group $inst $g
      set x [dict get $flop_x $inst]
      if {$x >= $west && $x <= $east} {
        continue
      }
      # Mirrored across the clearance line, so the moved flops spread instead of piling on it.
      if {$x < $west} {
        set x [expr {min(2 * $west - $x, $east)}]
      } else {
        set x [expr {max(2 * $east - $x, $west)}]
      }
      set half [expr {[[$inst getMaster] getWidth] / 2}]
      set place [scan_row_place $segments $row_ys $x [lindex [$inst getLocation] 1] $half $west $east]
      if {$place eq ""} {
        error "scan stitch: no row room in slice $g for [scan_name $inst]"
      }
      lassign $place target row_y
      $inst setLocation [expr {$target - $half}] $row_y
      dict set flop_x $inst $target
      dict set flop_y $inst [expr {$row_y + [[$inst getMaster] getHeight] / 2}]
      incr nudged
    }
  }
  puts "scan stitch: $nudged flops moved off slice edges"

  # CHAIN ORDER
  # Each group is cut by x into one column a chain. A chain runs down the west half
  # of its column and back up the east half, row by row in a serpentine, so it starts
  # and ends at the north edge. The cfg_clk flops of a column come last.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set g 0} {$g < $group_count} {incr g} {
    set entries {}
    foreach inst $members($g) {
      lappend entries [list $inst [dict get $flop_x $inst] [dict get $flop_y $inst] [scan_name $inst]]
    }
    set entries [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $entries]]]
    set next 0
    for {set k 0} {$k < $chains_per_group} {incr k} {
      set c [expr {$g * $chains_per_group + $k}]
      set column [lrange $entries $next [expr {$next + $chain_length($c) - 1}]]
      incr next $chain_length($c)
      set rclk_part {}
      set cfg_part {}
      foreach entry $column {
        if {[dict get $flop_root [lindex $entry 0]] eq "cfg_clk"} {
          lappend cfg_part $entry
        } else {
          lappend rclk_part $entry
        }
      }
      set half [expr {([llength $rclk_part] + 1) / 2}]
      set order [concat \
        [scan_serpentine [lrange $rclk_part 0 [expr {$half - 1}]] $row_height 1] \
        [scan_serpentine [lrange $rclk_part $half end] $row_height 0] \
        [scan_serpentine $cfg_part $row_height 0]]

      # last flop neither a crossing receiver nor a port driver
      set last [expr {[llength $order] - 1}]
      for {set i $last} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        set output [[$inst findITerm QN] getNet]
        if {![dict exists $receivers $inst] && [llength [$output getBTerms]] == 0} {
          break
        }
      }
      if {$i < 0} {
        error "scan stitch: chain $c has no flop that may end it"
      }
      if {$i != $last} {
        set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
      }
      set chain($c) $order
    }
  }

  # CLOCK SELECT
  set test_mode [scan_port_net $block test_mode]
  set scan_enable [scan_port_net $block scan_en]
  set select_y [expr {[$core yMax] - 2 * $row_height}]
  set select_x [expr {($slice_edge(0) + $slice_edge($group_count)) / 2}]
  set select_and [scan_new_inst $block AND2x2_ASAP7_75t_$cell_flavour scan_select_and $select_x $select_y]
  set select [odb::dbNet_create $block scan_clock_select]
  set select_n [odb::dbNet_create $block scan_clock_select_n]
  scan_connect [$select_and findITerm A] $test_mode
  scan_connect [$select_and findITerm B] $scan_enable
  scan_connect [$select_and findITerm Y] $select
  set select_inv [scan_new_inst $block INVx2_ASAP7_75t_$cell_flavour scan_select_inv $select_x $select_y]
  scan_connect [$select_inv findITerm A] $select
  scan_connect [$select_inv findITerm Y] $select_n
  set inserted [list $select_and $select_inv]

  # CLOCK MUXES
  # The kit has no 2:1 mux, so each is an AO22 with the select and its inverse. All
  # clocks are stopped while the select changes, so the AO22 cannot glitch a flop.
  set rclk [scan_port_net $block rclk]
  set cfg_clk [scan_port_net $block cfg_clk]
  for {set g 0} {$g < $group_count} {incr g} {
    set shift_clock($g) [scan_port_net $block shift_clk$g]
    set sum_x 0
    set sum_y 0
    foreach inst $members($g) {
      set sum_x [expr {$sum_x + [dict get $flop_x $inst]}]
      set sum_y [expr {$sum_y + [dict get $flop_y $inst]}]
    }
    set count [llength $members($g)]
    lassign [scan_clock_mux $block scan_rclk$g $rclk $shift_clock($g) $select $select_n \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cell_flavour] mux output
    set group_clock(rclk,$g) $output
    set mux_name(rclk,$g) [scan_name $mux]
    lappend inserted $mux
  }
  set cfg_x 0
  set cfg_y 0
  foreach inst $cfg_flops {
    set cfg_x [expr {$cfg_x + [dict get $flop_x $inst]}]
    set cfg_y [expr {$cfg_y + [dict get $flop_y $inst]}]
  }
  if {[llength $cfg_flops] > 0} {
    set cfg_x [expr {$cfg_x / [llength $cfg_flops]}]
    set cfg_y [expr {$cfg_y / [llength $cfg_flops]}]
    lassign [scan_clock_mux $block scan_cfg_clk $cfg_clk $shift_clock($cfg_group) $select $select_n \
      $cfg_x $cfg_y $cell_flavour] mux output
    set group_clock(cfg_clk,$cfg_group) $output
    set mux_name(cfg_clk,$cfg_group) [scan_name $mux]
    lappend inserted $mux
  }

  # CLOCK REWIRING
  # An ungated flop goes onto its group's mux. A clock gate goes onto it with every pin it
  # clocks, which takes along any load of the gate that is in no chain.
  set gate_group {}
  foreach inst $scan_flops {
    set g [dict get $flop_group $inst]
    set net $group_clock([dict get $flop_root $inst],$g)
    set path [dict get $flop_path $inst]
    if {[llength $path] == 0} {
      if {[[$inst findITerm CLK] getNet] ne $net} {
        scan_connect [$inst findITerm CLK] $net
      }
      continue
    }
    set gate [lindex $path 0]
    if {![dict exists $gate_group $gate]} {
      dict set gate_group $gate $g
      scan_connect [scan_clock_input $gate] $net
    } elseif {[dict get $gate_group $gate] != $g} {
      error "scan stitch: clock gate [scan_name $gate] clocks flops of groups [dict get $gate_group $gate] and $g"
    }
  }
  set other_loads 0
  dict for {gate g} $gate_group {
    foreach iterm [[[scan_clock_output $gate] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $flop_group [$iterm getInst]]} {
        incr other_loads
      }
    }
  }
  puts "scan stitch: [dict size $gate_group] clock gates on their group muxes, none copied, $other_loads other clock pins behind them"

  # CHAINS AND LOCKUP LATCHES
  # A lockup latch sits where a chain passes from one clock tree to the other. It is
  # transparent while the launching flop's clock is low, so the receiving flop sees
  # the new bit half a shift period later.
  set lockups {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set g [expr {$c / $chains_per_group}]
    set previous [scan_port_net $block "scan_in\[$c\]"]
    set previous_inst ""
    set position 0
    foreach inst $chain($c) {
      incr position
      if {$previous_inst ne "" && [dict get $flop_root $previous_inst] ne [dict get $flop_root $inst]} {
        lassign [scan_centre $previous_inst] x0 y0
        lassign [scan_centre $inst] x1 y1
        set name "scan_lockup_chain${c}_$position"
        set latch [scan_new_inst $block DLLx1_ASAP7_75t_$cell_flavour $name \
          [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set latched [odb::dbNet_create $block ${name}_q]
        scan_connect [$latch findITerm D] $previous
        scan_connect [$latch findITerm CLK] [[$previous_inst findITerm CLK] getNet]
        scan_connect [$latch findITerm Q] $latched
        set previous $latched
        lappend inserted $latch
        lappend lockups [list $c [expr {$position - 1}] $latch $g]
      }
      scan_connect [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_inst $inst
    }

    set port [$block findBTerm "scan_out\[$c\]"]
    if {$port eq "NULL"} {
      error "scan stitch: the block has no port scan_out\[$c\]"
    }
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      scan_drop_dangling $tied
    }

    # The last flop's output also feeds its logic, so the port gets a buffer of its own.
    lassign [scan_centre $previous_inst] x y
    set buffer [scan_new_inst $block BUFx2_ASAP7_75t_$cell_flavour scan_out_buffer_$c $x $y]
    set output [odb::dbNet_create $block scan_out_$c]
    scan_connect [$buffer findITerm A] $previous
    scan_connect [$buffer findITerm Y] $output
    $port connect $output
    lappend inserted $buffer
  }

  # SCAN PORTS
  # The scan ports of a group must lie on the north edge above its slice. A port
  # that lies elsewhere is moved there, on the layer and with the size it has.
  set die [$block getDieArea]
  set taken {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMax] >= [$die yMax]} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set moved 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set g [expr {$c / $chains_per_group}]
    set west $slice_edge($g)
    set east $slice_edge([expr {$g + 1}])
    foreach name [list "scan_in\[$c\]" "scan_out\[$c\]"] {
      set port [$block findBTerm $name]
      set pins [$port getBPins]
      set box ""
      if {[llength $pins] > 0 && [llength [[lindex $pins 0] getBoxes]] > 0} {
        set box [lindex [[lindex $pins 0] getBoxes] 0]
      }
      if {$box ne "" && [$box yMax] >= [$die yMax] && [$box xMin] >= $west && [$box xMax] <= $east} {
        continue
      }
      if {$box eq ""} {
        error "scan stitch: port $name is not placed"
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]

      # The pin's centre goes on a routing track of its layer, or the router cannot reach it on grid.
      set grid [$block findTrackGrid [$box getTechLayer]]
      lassign [$grid getGridPatternX 0] track_origin track_count track_step
      set pitch [expr {2 * $track_step}]
      set middle [expr {($west + $east) / 2}]
      set found ""
      for {set step 0} {$step < ($east - $west) / $pitch} {incr step} {
        foreach side {1 -1} {
          set x [expr {$middle + $side * $step * $pitch}]
          set x [expr {$x - ($x - $track_origin) % $track_step - $width / 2}]
          set clear [expr {$x - $width >= $west && $x + 2 * $width <= $east}]
          foreach span $taken {
            if {$x + 2 * $width > [lindex $span 0] && $x - $width < [lindex $span 1]} {
              set clear 0
            }
          }
          if {$clear} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        error "scan stitch: no room for $name above slice $g"
      }
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($found + $width / 2) / $dbu}] [expr {double([$die yMax] - $height / 2) / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
      lappend taken [list $found [expr {$found + $width}]]
      incr moved
    }
  }
  puts "scan stitch: $moved scan ports moved above their slices"

  # Repair would otherwise resize or remove the cells put in here by hand.
  foreach inst $inserted {
    $inst setDoNotTouch 1
  }

  # CHAIN DEFINITION
  file mkdir [file dirname $chains_file]
  set stream [open $chains_file w]
  puts $stream "# Scan chains and groups of [$block getName], generated by flow/scan_stitch.tcl."
  puts $stream "# rclk, cfg_clk and shift_clk0 to shift_clk3 must be stopped low whenever scan_en or test_mode changes."
  puts $stream "# Shift holds test_mode and scan_en at 1. Group g then shifts on the rising edge of shift_clk<g>."
  puts $stream "# Every scan flop stores and drives its bit inverted (QN), so scan_out gives the bit from"
  puts $stream "# scan_in after length shifts, inverted where the inversion is 1 (odd length)."
  puts $stream "# Lockup latches (transparent low) add no shift. A lockup K sits between flops K and K+1."
  puts $stream "# Records:"
  puts $stream "#   group G clock C west X east X flops N mux INSTANCE (slice edges in um)"
  puts $stream "#   cfg_group G clock C flops N mux INSTANCE (the cfg_clk flops, all in group G)"
  puts $stream "#   chain C group G clock C in PORT out PORT length L inversion I lockups K"
  puts $stream "#   flop C POSITION INSTANCE TREE (position 1 takes scan_in, TREE is rclk or cfg_clk)"
  puts $stream "#   lockup C POSITION INSTANCE"
  puts $stream "design [$block getName]"
  puts $stream "select [scan_name $select_and] test_mode scan_en"
  for {set g 0} {$g < $group_count} {incr g} {
    puts $stream [format "group %d clock shift_clk%d west %.3f east %.3f flops %d mux %s" $g $g \
      [expr {double($slice_edge($g)) / $dbu}] [expr {double($slice_edge([expr {$g + 1}])) / $dbu}] \
      [llength $members($g)] $mux_name(rclk,$g)]
  }
  if {[info exists mux_name(cfg_clk,$cfg_group)]} {
    puts $stream "cfg_group $cfg_group clock shift_clk$cfg_group flops [llength $cfg_flops] mux $mux_name(cfg_clk,$cfg_group)"
  }
  for {set c 0} {$c < $chain_count} {incr c} {
    set g [expr {$c / $chains_per_group}]
    set length [llength $chain($c)]
    set count 0
    foreach entry $lockups {
      if {[lindex $entry 0] == $c} {
        incr count
      }
    }
    puts $stream "chain $c group $g clock shift_clk$g in scan_in\[$c\] out scan_out\[$c\] length $length inversion [expr {$length % 2}] lockups $count"
    set position 0
    foreach inst $chain($c) {
      incr position
      puts $stream "flop $c $position [scan_name $inst] [dict get $flop_root $inst]"
    }
    foreach entry $lockups {
      if {[lindex $entry 0] == $c} {
        puts $stream "lockup $c [lindex $entry 1] [scan_name [lindex $entry 2]]"
      }
    }
  }
  close $stream

  # REPORT
  for {set g 0} {$g < $group_count} {incr g} {
    set lengths {}
    for {set k 0} {$k < $chains_per_group} {incr k} {
      lappend lengths [llength $chain([expr {$g * $chains_per_group + $k}])]
    }
    puts [format "scan stitch: group %d x %.2f to %.2f um, %d flops, chains %s" $g \
      [expr {double($slice_edge($g)) / $dbu}] [expr {double($slice_edge([expr {$g + 1}])) / $dbu}] \
      [llength $members($g)] [join $lengths " "]]
  }
  puts "scan stitch: [llength $cfg_flops] cfg_clk flops in group $cfg_group, [llength $lockups] lockup latches"
  puts "scan stitch: chain definition in $chains_file"
}

scan_stitch
