# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, macros, taps and pins
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set stage_input $::env(SYNTH_NETLIST_FILES)
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
# The core is sized from the netlist's area at the starting utilization,
# counted over the core with taps and macros. Flops are counted as their scan
# twins, because the swap follows the floorplan. Once the outline is frozen,
# frozen_core holds its width and height and the area no longer moves it.
# It was frozen at RTL freeze with the size that the base netlist gave at
# 43.5%: 7,966 sites by 319 rows (cells 11,711.8, macros 4,226.2 and taps
# 179.7 um2), a die of 434.484 x 90.450 um. Both revisions use it.
set utilization  0.435
set aspect_ratio 5.0
set core_margin  2.16
set frozen_core  {430.164 86.130}

set row_height 0.27
set site_width 0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- columns
# Sixteen lane columns, 0 to 7 west of a centre column and 8 to 15 east of
# it. The centre holds the coalescer, tags, CAM and the state and data
# macros, so it keeps its width and the lanes take what is left.
set lane_count   16
set centre_width 100.0

# ---------------------------------------------------------------- keep-outs
# Rows are cut macro_halo around every macro, and pin_channel further on its
# pin edge, so that the pins on M4 can be reached and about five hold buffers
# an input still find room close by.
set macro_halo  1.08
set pin_channel 2.0

# ---------------------------------------------------------------- build
# Taps grow with the rows that the macros cut, so the outline is built once
# without them, measured, and built again with the measured tap area.
proc build_outline {core_width core_height} {
  global core_margin site_width lane_count centre_width macro_halo
  global core_box lane_width centre_x0 centre_x1 platform flow_dir

  set die_width  [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_box [list $core_margin $core_margin \
                  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area $core_box
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  lassign $core_box x0 y0 x1 y1
  set lane_width [expr {($core_width - $centre_width) / $lane_count}]
  set centre_x0  [expr {$x0 + $lane_width * $lane_count / 2}]
  set centre_x1  [expr {$centre_x0 + $centre_width}]

  source $flow_dir/macros.tcl

  # Taps stand 25 um apart, staggered by rows, within the kit's 30 um reach.
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box  [$inst getBBox]
      set area [expr {$area + [$box getDX] * [$box getDY]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($dbu * $dbu)}
}

if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
  build_outline $core_width $core_height
} else {
  set taps 0.0
  foreach pass {1 2} {
    set core_area   [expr {($cell_area + $macro_area + $taps) / $utilization}]
    set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
    set core_width  [snap [expr {$core_area / $core_height}] $site_width]
    if {$pass == 2} {
      tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          $inst setPlacementStatus NONE
        }
      }
    }
    build_outline $core_width $core_height
    set taps [tap_area]
  }
}

set start_utilization [expr {($cell_area + $macro_area + [tap_area]) / ($core_width * $core_height)}]
puts [format "Outline: core %.3f x %.3f um, lanes %.2f um, centre %.1f um" \
        $core_width $core_height $lane_width $centre_width]
puts [format "Starting utilization %.2f%% (cells %.1f, macros %.1f, taps %.1f um2)" \
        [expr {100 * $start_utilization}] $cell_area $macro_area [tap_area]]

# ---------------------------------------------------------------- pins
# Pin positions follow the port table and the lane columns. The script works
# from a DEF of the outline and hands back place_pin commands. East pins stay
# above lane 15's macro, whose obstruction covers M4 at the south corner.
set replay_height [expr {[[$db findMaster fakeregfile_64x64] getHeight] / double($dbu)}]
set replay_width  [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set side_floor    [expr {[lindex $core_box 1] + $replay_height + $macro_halo + $pin_channel}]
# South pins stay off the replay macros, over rows that reach the edge: a
# lane's from the west neighbour's halo to its own macro's pin channel, the
# centre's east of the state macro's pin channel.
set south_west    [expr {$macro_halo + 0.5}]
set south_east    [expr {$replay_width + $macro_halo + $pin_channel + 0.5}]
set pin_script    $results/pins.tcl
write_def $results/1_floorplan_outline.def
exec python3 $flow_dir/pins.py \
  --def        $results/1_floorplan_outline.def \
  --core       {*}$core_box \
  --lane-width $lane_width \
  --centre     $centre_x0 $centre_x1 \
  --east-floor $side_floor \
  --south-keepout $south_west $south_east \
  --out        $pin_script
source $pin_script

# ---------------------------------------------------------------- record
# The placed check reads the outline as the flow built it.
set record [open $results/floorplan.json w]
puts $record [format {{
  "core": [%.3f, %.3f, %.3f, %.3f],
  "lane_count": %d,
  "lane_width": %.4f,
  "centre": [%.4f, %.4f],
  "macro_halo": %.3f,
  "pin_channel": %.3f,
  "utilization_target": %.4f,
  "start_utilization": %.4f,
  "signal_layers": "%s",
  "clock_layers": "%s"
}} {*}$core_box $lane_count $lane_width $centre_x0 $centre_x1 \
   $macro_halo $pin_channel $utilization $start_utilization $signal_layers $clock_layers]
close $record

save_stage 1_floorplan
