# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, tree below the taps, timing repair
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set stage_input $::env(RESULTS_DIR)/4_place.odb
set corners     {ss ff}
source $flow_dir/setup.tcl
source $flow_dir/port_buffers.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set reports $results/reports
file mkdir $reports

# ---------------------------------------------------------------- outline
# The floorplan's record holds the outline as built, in plain JSON.
set record [open $results/floorplan.json]
set floorplan [read $record]
close $record
proc record_value {key} {
  set pattern [format {"%s": *(\[[^]]*\]|[^,\n]*)} $key]
  if {![regexp $pattern $::floorplan -> value]} {
    error "floorplan.json has no $key"
  }
  string map {\[ "" \] "" , " "} $value
}
lassign [record_value core] core_x0 core_y0 core_x1 core_y1
lassign [record_value centre] centre_x0 centre_x1
set lane_count [record_value lane_count]
set lane_width [record_value lane_width]
set middle_y   [expr {($core_y0 + $core_y1) / 2}]

# ---------------------------------------------------------------- clock wires
# Clock nets are estimated on the upper layers that the router gives them,
# M6 along the strip and M5 across it. The kit's default assumes 51 ohm/um.
set_wire_rc -clock -layers {M6 M5}

# ---------------------------------------------------------------- macro clocks
# The SRAM clock pins come off core_clk before the tree is built, or the
# tree builder would give them a branch of their own. They join the register
# tree once it stands.
set core_clock [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach term [$core_clock getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend macro_clock_pins [list [[$term getInst] getName] [[$term getMTerm] getName]]
    $term disconnect
  }
}
puts "Macro clock pins taken off core_clk: [llength $macro_clock_pins]"

# ---------------------------------------------------------------- trunk
# A balanced binary trunk runs from the east pin to the centre of the strip
# and splits in four levels to one tap in the middle of each lane column.
# Branches of one level have equal lengths, because the columns are evenly
# spaced on both sides of the centre column. Segments longer than
# trunk_reach get evenly spaced repeaters, the same count on every branch
# of a level.
set trunk_cell  BUFx16f_ASAP7_75t_SL
set trunk_reach 240.0

proc lane_x {lane} {
  global core_x0 centre_x1 lane_width lane_count
  if {$lane < $lane_count / 2} {
    return [expr {$core_x0 + ($lane + 0.5) * $lane_width}]
  }
  expr {$centre_x1 + ($lane - $lane_count / 2 + 0.5) * $lane_width}
}

proc mean_x {lanes} {
  set sum 0.0
  foreach lane $lanes {
    set sum [expr {$sum + [lane_x $lane]}]
  }
  expr {$sum / [llength $lanes]}
}

# One buffer of the trunk at x, y, driven by net input. Returns its output
# net. A net never takes its driver's name: the timer reads a parasitic node
# NAME:N of such a net as pin N of instance NAME and drops the net's wire.
proc trunk_buffer {name x y input} {
  global block db dbu trunk_cell
  set inst [odb::dbInst_create $block [$db findMaster $trunk_cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# A segment from x0, y0 to x1, y1 with its repeaters and the buffer at its end.
proc trunk_segment {name x0 y0 x1 y1 input} {
  global trunk_reach
  set length  [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeats [expr {int(ceil($length / $trunk_reach)) - 1}]
  for {set step 1} {$step <= $repeats} {incr step} {
    set share [expr {double($step) / ($repeats + 1)}]
    set input [trunk_buffer ${name}_repeat$step \
                 [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $input]
  }
  trunk_buffer $name $x1 $y1 $input
}

# The branch that serves lanes, split in halves down to single lanes.
proc trunk_branch {name lanes x y input} {
  global tap_nets
  if {[llength $lanes] == 1} {
    dict set tap_nets [lindex $lanes 0] $input
    return
  }
  set half [expr {[llength $lanes] / 2}]
  foreach part [list [lrange $lanes 0 $half-1] [lrange $lanes $half end]] side {0 1} {
    set child_x [mean_x $part]
    set child [expr {[llength $part] == 1 ? "clock_tap_[lindex $part 0]" : "${name}_$side"}]
    trunk_branch $child $part $child_x $y \
      [trunk_segment $child $x $y $child_x $y $input]
  }
}

set trunk_cells {}
set tap_nets    {}

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_y     [expr {[[$clock_pin getBBox] yCenter] / double($dbu)}]
set root_x    [expr {$core_x1 - 1.0}]
set lanes     {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lanes $lane
}
set centre_x [expr {($centre_x0 + $centre_x1) / 2}]

# Sinks are collected before the trunk takes the port's net.
set sinks [$core_clock getITerms]

set root_net   [trunk_buffer clock_trunk_root $root_x $pin_y $core_clock]
set centre_net [trunk_segment clock_trunk_centre $root_x $pin_y $centre_x $middle_y $root_net]
trunk_branch clock_trunk $lanes $centre_x $middle_y $centre_net

# The centre column has a tap of its own, on the centre node. Its subtree is
# deeper than a lane's by about the four levels that it skips, so it is
# padded far less than a tap on the trunk's last level would be.
dict set tap_nets centre [trunk_buffer clock_tap_centre $centre_x [expr {$middle_y - 2.0}] $centre_net]
puts "Clock trunk: [llength $trunk_cells] buffers, [dict size $tap_nets] taps"

# Twice the spacing on every trunk net. The kit's width tables have no
# double width, and the router drops a rule that asks for it.
create_ndr -name clock_trunk -spacing *2
foreach inst $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# ---------------------------------------------------------------- sinks to taps
# Every register and clock gate on core_clk moves to the centre tap if it
# stands in the centre column, else to the lane tap nearest to it along the
# strip.
set tap_loads [dict create]
foreach term $sinks {
  set inst [$term getInst]
  set x    [expr {[[$inst getBBox] xCenter] / double($dbu)}]
  if {$x >= $centre_x0 && $x < $centre_x1} {
    set lane centre
  } else {
    set best {}
    foreach lane $lanes {
      set distance [expr {abs([lane_x $lane] - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $lane $distance]
      }
    }
    set lane [lindex $best 0]
  }
  $term disconnect
  $term connect [dict get $tap_nets $lane]
  dict incr tap_loads $lane
}
dict for {lane count} $tap_loads {
  puts [format "  tap %-6s loads %d" $lane $count]
}

# A lane column whose logic the placer moved to its neighbours leaves its
# tap without loads. Such taps, and trunk buffers left without loads by them,
# are taken out.
set pruned 1
while {$pruned} {
  set pruned 0
  foreach inst $trunk_cells {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      puts "Trunk buffer [$inst getName] drives nothing and is removed"
      dict for {lane net} $tap_nets {
        if {$net eq $output} {
          dict unset tap_nets $lane
        }
      }
      set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set pruned 1
      break
    }
  }
}

# ---------------------------------------------------------------- legalise trunk
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
global_connect

# ---------------------------------------------------------------- tree
# The tree builder works below the taps. Each clock gate's output is listed
# too, or the registers behind it would get no tree. apb_clk gets an
# ordinary tree from its pin. The builder's aim is set at 130 ps at SS:
# its leaves still reach the registers far below it, in fewer cells (run
# r24: 2,125 clock cells in base against 2,363 with an aim of 70, and a
# worst clock pin slew at TT of 44 ps against 46). The limit of 60 ps at TT
# is held by the leaf sizes below.
set_max_transition 130 -clock_path [all_clocks]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tap_names {}
dict for {lane net} $tap_nets {
  lappend tap_names [$net getName]
}
puts "Gated nets: [llength $gated_nets]"

# The trees behind the clock gates are built first, so that the tap trees
# are balanced against the delay behind each gate. Leaf clusters may take up
# to 64 registers over 60 um: with the builder's own bounds, a gate's 42
# registers in one lane were split over six leaves of seven registers each,
# at 13 ps of slew against the aim of 54 ps (run r24).
set clock_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clusters    {-sink_clustering_size 64 -sink_clustering_max_diameter 60}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_cells -apply_ndr none {*}$clusters
clock_tree_synthesis -clk_nets [concat $tap_names apb_clk] -buf_list $clock_cells \
  -root_buf BUFx12f_ASAP7_75t_SL -apply_ndr none {*}$clusters

# ---------------------------------------------------------------- leaf sizes
# The tree builder drives nearly every leaf with a BUFx12f, whose edges at the
# registers are far sharper than the aim, and the leaves behind the clock
# gates draw most of the tree's power. A leaf that drives register clock
# pins alone takes a BUFx4f where the slew at its registers stays within
# 60 ps at SS by the placement estimate, else a BUFx6f. A BUFx4f on every
# such leaf took the worst clock pin slew to 65 ps at TT (run r24). The
# taps are padded against the new delays below.
set leaf_cell BUFx6f_ASAP7_75t_SL
set small_leaf_cell BUFx4f_ASAP7_75t_SL
set small_leaf_slew 60
set small_leaves {}
set leaves_resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_SL"} continue
  set output [$inst findITerm Y]
  set registers_only 1
  foreach term [[$output getNet] getITerms] {
    if {$term eq $output} continue
    set master [[$term getInst] getMaster]
    if {[[$term getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]] || [$master isBlock]} {
      set registers_only 0
      break
    }
  }
  if {$registers_only} {
    $inst swapMaster [[ord::get_db] findMaster $small_leaf_cell]
    lappend small_leaves $inst
    incr leaves_resized
  }
}
estimate_parasitics -placement
set leaves_kept_small 0
foreach inst $small_leaves {
  set worst 0.0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set slew [get_property [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst > $small_leaf_slew} {
    $inst swapMaster [[ord::get_db] findMaster $leaf_cell]
  } else {
    incr leaves_kept_small
  }
}
puts "Leaf clock buffers resized: $leaves_resized, $leaves_kept_small of them to $small_leaf_cell"

# ---------------------------------------------------------------- sinks by tap
# Registers below each tap, through the tree's buffers and inverters and the
# clock gates. Leaf nets that no gate feeds are kept for the macros.
proc walk_clock {net lane gated} {
  global tap_sinks free_leaves
  set registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      walk_clock [[$inst findITerm GCLK] getNet] $lane 1
    } elseif {[$master isSequential]} {
      dict lappend tap_sinks $lane "[$inst getName]/[[$term getMTerm] getName]"
      incr registers
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_clock [$output getNet] $lane $gated
        }
      }
    }
  }
  if {$registers && !$gated} {
    lappend free_leaves $net
  }
}

proc find_sinks {} {
  global tap_nets tap_sinks free_leaves
  set tap_sinks   {}
  set free_leaves {}
  dict for {lane net} $tap_nets {
    walk_clock $net $lane 0
  }
}

# Late arrival of the clock at a pin, at the slow corner
proc clock_arrival {pin} {
  set text [with_output_to_variable report {report_arrival -scene ss -digits 3 [get_pins $pin]}]
  if {![regexp {\((?:core|apb)_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "no clock arrival at $pin"
  }
  return $late
}

proc tap_latencies {} {
  global tap_sinks
  set means {}
  dict for {lane pins} $tap_sinks {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [clock_arrival $pin]}]
    }
    dict set means $lane [expr {$sum / [llength $pins]}]
  }
  return $means
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
find_sinks
set means_built [tap_latencies]

# ---------------------------------------------------------------- tap padding
# The subtrees below the taps differ by up to the depth of a clock gate's
# tree and by their spread. Every tap with an earlier mean than the latest
# gets a chain of pad buffers behind its tap buffer, one at a time until it
# is within half a pad of the latest.
set pad_cell BUFx6f_ASAP7_75t_L
set latest   [tcl::mathfunc::max {*}[dict values $means_built]]
set pads     {}
dict for {lane mean} $means_built {
  set tap   [$block findInst clock_tap_$lane]
  set start [clock_arrival clock_tap_$lane/Y]
  set place [list [expr {[[$tap getBBox] xMin] / double($dbu)}] [expr {[[$tap getBBox] yMin] / double($dbu)}]]
  set first ""
  set added 0.0
  set step  10.0
  while {$latest - $mean - $added > $step / 2} {
    set pad [insert_buffer -buffer_cell $pad_cell -net [[$tap findITerm Y] getNet] -location $place \
               -buffer_name clock_pad_${lane}_[llength $pads] -net_name clock_pad_${lane}_[llength $pads]_net]
    lappend pads $pad
    if {$first eq ""} {
      set first [$pad getName]
    }
    estimate_parasitics -placement
    set before $added
    set added  [expr {[clock_arrival $first/Y] - $start}]
    set step   [expr {$added - $before}]
  }
}
puts "Tap padding: [llength $pads] buffers"
foreach inst [concat $trunk_cells $pads] {
  set_dont_touch [get_cells [$inst getName]]
}

# ---------------------------------------------------------------- macro clocks back
# Each macro gets a buffer of its own beside the ungated leaf buffer nearest
# to its clock pins, fed from the same net. The buffer is sized up, and moved
# up the tree, until the macro is clocked macro_lead ahead of the leaf's own
# registers. The lead covers the macros' 50 ps hold time at every corner
# without hold buffers, and the paths into the macros have over 130 ps of
# setup slack to give for it. A 64x64 macro loads its buffer with two clock
# pins of 25 fF.
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc first_register_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
      return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
}

set macro_cells_by_size {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set macro_lead 60.0
set macro_buffers {}
set macro_clocks  {}
dict for {inst_name pin_names} $macro_pins {
  set macro [$block findInst $inst_name]
  set terms [lmap pin_name $pin_names {$macro findITerm $pin_name}]
  set box   [[lindex $terms 0] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]

  set best ""
  foreach net $free_leaves {
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_net [lindex $best 0]
  set leaf     [net_driver $leaf_net]

  set name   clock_macro_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_cells_by_size 0]] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach term $terms {
    $term connect $output
  }
  lappend macro_buffers $buffer

  # Beside the leaf first, then one level up the tree at a time, through the
  # pads up to the tap buffer, while even the largest buffer clocks the macro
  # late.
  set macro_pin "$inst_name/[lindex $pin_names 0]"
  set reference [expr {[clock_arrival [first_register_pin $leaf_net]] - $macro_lead}]
  set source    [[$leaf findITerm A] getNet]
  while {1} {
    [$buffer findITerm A] connect $source
    foreach size $macro_cells_by_size {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set arrival [clock_arrival $macro_pin]
      if {$arrival <= $reference} break
    }
    set parent [net_driver $source]
    if {$arrival <= $reference || [string match clock_tap_* [$parent getName]]} break
    set source [[$parent findITerm A] getNet]
  }
  lappend macro_clocks [format "%-48s %-20s %-32s %7.1f %7.1f" \
                          $macro_pin $size [$source getName] $arrival [expr {$reference + $macro_lead}]]
}
puts "Macro clock buffers: [llength $macro_buffers]"

set report [open $reports/5_cts_macros.rpt w]
puts $report "Late clock arrival at each macro and at its leaf's registers at SS, in ps"
puts $report [format "%-48s %-20s %-32s %7s %7s" pin buffer source macro leaf]
puts $report [join $macro_clocks \n]
close $report

global_connect
detailed_placement

# ---------------------------------------------------------------- timing with the tree
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
foreach inst $macro_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set means_padded [tap_latencies]
set report [open $reports/5_cts_taps.rpt w]
puts $report "Mean late clock arrival of each tap's registers at SS, in ps"
puts $report [format "%-8s %7s %9s %9s" tap sinks built padded]
dict for {lane mean} $means_built {
  puts $report [format "%-8s %7d %9.1f %9.1f" $lane [llength [dict get $tap_sinks $lane]] $mean [dict get $means_padded $lane]]
}
close $report
report_corner_slack tree

# ---------------------------------------------------------------- repair
# Setup at SS, hold at SS and FF. Every hold end keeps 10 ps in hand for the
# difference between these estimates and extraction. Setup slack beyond the
# repair's aim is given back as smaller cells before hold is repaired.
repair_timing -setup -setup_margin $setup_keep
repair_timing -recover_power 100 -setup_margin $setup_keep
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin $setup_keep
set_dont_use $delay_cells
buffer_bare_ports BUFx2_ASAP7_75t_L
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_corner_slack cts
report_cell_classes cts
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_design_area

save_stage 5_cts
