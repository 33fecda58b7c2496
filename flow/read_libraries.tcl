set platform_dir $::env(PLATFORM_DIR)

# CORNERS
# Stages after the clock tree repair setup and hold together, so they load the slow and the fast
# corner at once. The others time at one corner.
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set corners [list $::env(SIGNOFF_CORNER)]
} else {
  set corners [list $timing_corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# Some groups ship two dated files of one view. The first is read, which is only safe while their
# contents match.
proc check_same_libraries {files} {
  set first {}
  foreach path $files {
    set stream [open $path rb]
    set data [read $stream]
    close $stream
    if {[string match *.gz $path]} {
      set data [zlib gunzip $data]
    }
    if {$first eq {}} {
      set first $data
    } elseif {$data ne $first} {
      error "[lindex $files 0] and $path differ; choose one of them"
    }
  }
}

# TIMING VIEWS
# The macros have a typical view only, which every corner shares. The constraints derate it.
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
      check_same_libraries $files
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty {*}$corner_option $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# CELLS FOR REPAIR
# Repair keeps to the threshold flavours of the settings and never adds scan, clock gate or latch cells.
proc set_repair_cells {flavours} {
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R}
  foreach flavour {R L SL} {
    if {$flavour ni $flavours} {
      lappend dont_use *_ASAP7_75t_$flavour
    }
  }
  set_dont_use $dont_use
}
