# The swap runs in a procedure of its own, so that its variables leave the caller's alone.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
  }

  # SCAN ENABLE
  set scan_enable_port [$block findBTerm scan_en]
  if {$scan_enable_port eq "NULL"} {
    error "scan swap: the block has no scan_en port"
  }
  set scan_enable [$scan_enable_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
  }

  # FLOPS BY QUERY
  # A register with an asynchronous pin belongs to a reset synchronizer. The kit has
  # no scan flop with an asynchronous reset, and test mode bypasses these anyway.
  set asynchronous {}
  foreach pin [all_registers -async_pins] {
    dict set asynchronous [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
  set flops {}
  set kept {}
  set unknown {}
  foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $asynchronous $inst]} {
      lappend kept $inst
      continue
    }

    # A synchronizer's first stage (the wrapper's register meta) stays a plain flop. Its output
    # must feed its second stage and nothing else, and a chain would load it with the next scan
    # cell.
    if {[regexp {(^|[./])meta(\$|$)} [string map {\\ {}} [$inst getName]]]} {
      lappend kept $inst
      continue
    }
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function flavour]
        || ![dict exists $scan_twin $function]} {
      lappend unknown "[get_full_name $cell] ([$master getName])"
      continue
    }
    set twin_name "[dict get $scan_twin $function]_$flavour"
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan swap: $twin_name is not in the loaded LEF"
    }
    lappend flops [list $inst $twin]
  }
  if {[llength $unknown] > 0} {
    error "scan swap: [llength $unknown] flops have no scan twin, such as [lrange $unknown 0 4]"
  }

  # SWAP
  # swapMaster refuses a master with more pins, so each flop is rebuilt under its
  # own name. SI is looped to the flop's own QN until the stitch, which adds no net
  # for the first placement to pull on.
  set swapped {}
  foreach entry $flops {
    lassign $entry old twin
    set name [$old getName]
    if {[$old getModule] ne [$block getTopModule]} {
      error "scan swap: [string map {\\ {}} $name] lies in a module of its own, and the swap expects a flat block"
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$old findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_q"]
    }
    set status [$old getPlacementStatus]
    set origin [$old getOrigin]

    set new [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach term {D CLK QN} {
      if {[dict get $nets $term] ne "NULL"} {
        [$new findITerm $term] connect [dict get $nets $term]
      }
    }
    [$new findITerm SE] connect $scan_enable
    [$new findITerm SI] connect [dict get $nets QN]
    odb::dbInst_destroy $old
    $new rename $name
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setOrigin {*}$origin
      $new setPlacementStatus $status
    }
    dict incr swapped [$twin getName]
  }

  # REPORT
  set total 0
  foreach {master count} $swapped {
    puts "scan swap: $count flops to $master"
    incr total $count
  }
  puts "scan swap: $total flops swapped, [llength $kept] kept (reset synchronizers and synchronizer first stages)"
  foreach inst $kept {
    puts "scan swap: kept [string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName])"
  }
  if {$total == 0} {
    error "scan swap: no flop was swapped"
  }
}

scan_swap
