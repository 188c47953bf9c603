# ----------------------------------------------------------------------------
# setup.tcl  Views, slow corner and routing layers for layout
# ----------------------------------------------------------------------------

set platform     $::env(PLATFORM_DIR)
set results      $::env(RESULTS_DIR)
set lib_dir      $platform/lib/NLDM
set lef_dir      $platform/lef
set macro_cells  {fakeregfile_64x64 fakeram7_64x21}
set design_top   gifu_tlb

file mkdir $results

# ---------------------------------------------------------------- design
# The first stage starts from the netlist, every later one from the
# database that the stage before it wrote.
if {[string match *.odb $stage_input]} {
  read_db $stage_input
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_cells {
    read_lef $lef_dir/$macro.lef
  }
}

# ---------------------------------------------------------------- corners
# Up to placement only the slow corner (SS, 0.63 V, 100 C) is read. A later
# stage sets corners before it sources this file, slow corner first, to
# repair hold at the fast one (FF, 0.77 V, 0 C) as well. The macros have a
# typical view only, which the constraints derate.
if {![info exists corners]} {
  set corners ss
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set tag    [string toupper $corner]
  set scope  [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

if {![string match *.odb $stage_input]} {
  read_verilog $stage_input
  link_design $design_top
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# ---------------------------------------------------------------- cells
# Small cells that crowd the pins, clock gates, and flops without a scan twin
# stay out of repairs. Scan flops SDFH may be resized, SDFL never appears.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG*
  DFFHQx4_* DFFL* DHL* DLL* SDFL*
}

# Hold repair may use the kit's delay cells, which give more delay per site
# than buffers. They stay out of every other step.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Setup slack at SS in func is held at +60 ps or more (release 1.1), for the
# next speed grade. Setup repair aims 10 ps above that, and hold repair puts
# no delay on a path whose setup slack would fall below it: without this, a
# hold cell may sit on the shared part of a setup-critical path, as three
# did on the worst path of ras (+56 ps, run r23). In ps, like the SDC.
set setup_keep 70

# ---------------------------------------------------------------- layers
# Signals on M2 to M7. M8 and M9 belong to the chip's power grid. The
# floorplan sets the layers once it has made the tracks.
set signal_layers M2-M7
set clock_layers  M4-M7
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ---------------------------------------------------------------- scan flops
# Plain rising-edge flops and their scan twins, which keep QN and add SI and
# SE. Flops with an asynchronous reset have no twin.
proc scan_twin {master_name} {
  if {[regsub {^DFFHQNx([123])_ASAP7_75t_} $master_name {SDFHx\1_ASAP7_75t_} twin]} {
    return $twin
  }
  return ""
}

# ---------------------------------------------------------------- results
# Worst and total negative slack of setup and hold at each corner, in ps
proc report_corner_slack {stage} {
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [sta::find_scene $corner] : [sta::cmd_scene]}]
    foreach {check side} {setup max hold min} {
      puts [format "%-10s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" $stage $corner $check \
              [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
              [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# Cells by what put them there. Names follow the tree builder and the
# repair steps, the flow's own clock cells begin with clock_.
proc report_cell_classes {stage} {
  set classes {logic 0 clock 0 hold 0 repair 0 taps 0 fill 0 macros 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set class taps
    } elseif {[$master isFiller]} {
      set class fill
    } elseif {[regexp {^(clkbuf|clkload|clock_)} $name]} {
      set class clock
    } elseif {[regexp {^hold[0-9]} $name]} {
      set class hold
    } elseif {[regexp {^(rebuffer|split|load_slew|input|output|max_cap|max_length|wire|buffer)[0-9]} $name]} {
      set class repair
    } else {
      set class logic
    }
    dict incr classes $class
  }
  set line [format "%-10s cells" $stage]
  dict for {class count} $classes {
    append line [format "  %s %d" $class $count]
  }
  puts $line
}

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}
