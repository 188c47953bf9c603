# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------
# The placement stage sources this file inside a procedure, so its variables
# are local to that call and the procedures below take what they need.

set block       [ord::get_db_block]
set core_chains 16
set apb_chain   16

# ---------------------------------------------------------------- procedures
proc scan_point {inst} {
  set box  [$inst getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
             [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc scan_pin_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set unit  [[ord::get_db_block] getDbUnitsPerMicron]
  list $bterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a flop, through clock gates and buffers.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*      { set net [[$inst findITerm CLK] getNet] }
      BUF* - HB* { set net [[$inst findITerm A] getNet] }
      default   { return "" }
    }
  }
  return ""
}

# Points in upright bands, walked up and down in turn. Of the band counts
# and directions tried, the one that best joins the entry to the exit wins.
proc scan_serpentine {points entry exit} {
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 0.1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 0.1)}]
  set bands  [expr {max(1, round(sqrt([llength $points] * $width / (3.0 * $height))))}]

  set best {}
  set best_cost Inf
  foreach band_count [list $bands [expr {$bands + 1}]] {
    foreach west_first {1 0} {
      foreach up_first {1 0} {
        set members [dict create]
        foreach point $points {
          set band [expr {min($band_count - 1, int(([lindex $point 1] - $x0) / $width * $band_count))}]
          if {!$west_first} {
            set band [expr {$band_count - 1 - $band}]
          }
          dict lappend members $band $point
        }
        set order {}
        for {set band 0} {$band < $band_count} {incr band} {
          if {![dict exists $members $band]} {
            continue
          }
          set direction [expr {($band % 2 == 0) == $up_first ? "-increasing" : "-decreasing"}]
          lappend order {*}[lsort -real $direction -index 2 [dict get $members $band]]
        }
        set cost [expr {[scan_distance $entry [lindex $order 0]]
                        + [scan_distance [lindex $order end] $exit]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $order
        }
      }
    }
  }
  return $best
}

proc scan_centroid {points} {
  set count [llength $points]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list centroid [expr {$x / $count}] [expr {$y / $count}]
}

# Flops that share a clock net stay together in the chain, so that a shift
# hop crosses from one clock gate's tree to another only once per group. A
# hop between two gates' trees sees their skew and the derates on both
# branches, and most of them needed hold buffers. The groups follow in the
# order of their mean place along the serpentine of all the points, and
# each group is walked in a serpentine of its own.
proc scan_by_clock {points entry exit} {
  set order [scan_serpentine $points $entry $exit]
  set groups [dict create]
  set ranks  [dict create]
  set rank   0
  foreach point $order {
    set net [[[lindex $point 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $point
    dict lappend ranks  [$net getName] $rank
    incr rank
  }
  set ranked {}
  dict for {net members} $ranks {
    lappend ranked [list [expr {[tcl::mathop::+ {*}$members] / double([llength $members])}] $net]
  }
  set names [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
  set result {}
  foreach net $names next [lrange $names 1 end] {
    set target [expr {$next eq "" ? $exit : [scan_centroid [dict get $groups $next]]}]
    set part   [scan_serpentine [dict get $groups $net] $entry $target]
    lappend result {*}$part
    set entry [lindex $part end]
  }
  return $result
}

# ---------------------------------------------------------------- floorplan
# The lane columns and the centre as the floorplan stage recorded them
set channel [open $::env(RESULTS_DIR)/floorplan.json]
set record  [read $channel]
close $channel
regexp {"core": \[\s*([-\d.]+),\s*([-\d.]+),\s*([-\d.]+),\s*([-\d.]+)\]} $record -> core_x0 - core_x1 -
regexp {"lane_width": ([\d.]+)} $record -> lane_width
regexp {"centre": \[\s*([\d.]+),\s*([\d.]+)\]} $record -> centre_x0 centre_x1

# ---------------------------------------------------------------- scan flops
# Every SDFH flop by its clock port. The asynchronous-reset flops of the
# reset synchronizers have no scan twin and stay out.
set flops [dict create core_clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock', not core_clk or apb_clk"
  }
  dict lappend flops $clock $inst
}

# ---------------------------------------------------------------- synchronizers
# A synchronizer's second stage follows its first in the chain, so that the
# first stage feeds nothing but the second and never ends a chain.
set second_stage [dict create]
foreach inst [concat [dict get $flops core_clk] [dict get $flops apb_clk]] {
  set name [$inst getName]
  if {[string first sync_first $name] < 0} {
    continue
  }
  set partner [$block findInst [string map {sync_first sync_second} $name]]
  if {$partner eq "NULL"} {
    error "synchronizer $name has no second stage"
  }
  dict set second_stage $inst $partner
}
set followers [dict values $second_stage]

# ---------------------------------------------------------------- regions
# Core flops fall into the lane column under them or into the centre.
set lane_points   [dict create]
set centre_points {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set lane_points $chain {}
}
foreach inst [dict get $flops core_clk] {
  if {$inst in $followers} {
    continue
  }
  set point [scan_point $inst]
  set x [lindex $point 1]
  if {$x < $centre_x0} {
    set lane [expr {min(7, max(0, int(($x - $core_x0) / $lane_width)))}]
  } elseif {$x >= $centre_x1} {
    set lane [expr {min(15, max(8, 8 + int(($x - $centre_x1) / $lane_width)))}]
  } else {
    lappend centre_points $point
    continue
  }
  dict lappend lane_points $lane $point
}

# ---------------------------------------------------------------- balance
# Every core chain gets one length. A lane column with more flops than that
# passes those nearest the centre on to its neighbour towards the centre,
# and the centre's flops make up what each chain lacks.
set total  [expr {[llength $centre_points] + [llength [concat {*}[dict values $lane_points]]]}]
set target [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set target $chain [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
}
foreach {first last step order} {0 7 1 -increasing 15 8 -1 -decreasing} {
  for {set chain $first} {$chain != $last + $step} {incr chain $step} {
    set points [lsort -real $order -index 1 [dict get $lane_points $chain]]
    set keep   [dict get $target $chain]
    dict set lane_points $chain [lrange $points 0 [expr {$keep - 1}]]
    set excess [lrange $points $keep end]
    if {$chain == $last} {
      lappend centre_points {*}$excess
    } else {
      dict lappend lane_points [expr {$chain + $step}] {*}$excess
    }
  }
}

# The centre is cut into strips by x, the westmost strip to chain 0.
set centre_points [lsort -real -index 1 $centre_points]
set strips [dict create]
set start  0
dict for {chain points} $lane_points {
  set share [expr {[dict get $target $chain] - [llength $points]}]
  dict set strips $chain [lrange $centre_points $start [expr {$start + $share - 1}]]
  incr start $share
}

# ---------------------------------------------------------------- order
# Each core chain runs from its scan input through its lane column, then
# its centre strip, to its scan output. The apb_clk chain covers its domain.
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set entry  [scan_pin_point "scan_in\[$chain\]"]
  set exit   [scan_pin_point "scan_out\[$chain\]"]
  set lane   [dict get $lane_points $chain]
  set strip  [dict get $strips $chain]
  set middle [expr {[llength $strip] ? [scan_centroid $strip] : $exit}]
  set order  [scan_by_clock $lane $entry $middle]
  if {[llength $order]} {
    set entry [lindex $order end]
  }
  dict set chains $chain [concat $order [scan_by_clock $strip $entry $exit]]
}
set apb_points {}
foreach inst [dict get $flops apb_clk] {
  if {$inst ni $followers} {
    lappend apb_points [scan_point $inst]
  }
}
dict set chains $apb_chain [scan_serpentine $apb_points \
  [scan_pin_point "scan_in\[$apb_chain\]"] [scan_pin_point "scan_out\[$apb_chain\]"]]

# ---------------------------------------------------------------- stitch
# SI of the first flop takes the scan input, each later SI the QN before
# it, so every flop inverts the pattern. The last QN drives the scan
# output's buffer in place of the tie that the RTL left there.
set report [open $::env(RESULTS_DIR)/reports/4_place_scan.rpt w]
puts $report [format "%-6s %-9s %7s %10s  %s" chain clock flops "wire um" "first flop, last flop"]
set stitched 0
dict for {chain points} $chains {
  set clock   [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  set in_pin  [scan_pin_point "scan_in\[$chain\]"]
  set out_pin [scan_pin_point "scan_out\[$chain\]"]

  set sequence {}
  foreach point $points {
    set inst [lindex $point 0]
    lappend sequence $inst
    if {[dict exists $second_stage $inst]} {
      lappend sequence [dict get $second_stage $inst]
    }
  }

  set in_term [lindex $in_pin 0]
  set link [$in_term getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $link
  }
  set wire 0.0
  set previous $in_pin
  foreach inst $sequence {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    set link [[$inst findITerm QN] getNet]
    set point [scan_point $inst]
    set wire [expr {$wire + [scan_distance $previous $point]}]
    set previous $point
  }
  set wire [expr {$wire + [scan_distance $previous $out_pin]}]

  set out_net [[lindex $out_pin 0] getNet]
  set driver  [scan_driver $out_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $link
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  incr stitched [llength $sequence]
  puts $report [format "%-6d %-9s %7d %10.0f  %s, %s" $chain $clock [llength $sequence] $wire \
                  [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
}
close $report

set expected [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops apb_clk]]}]
if {$stitched != $expected} {
  error "stitched $stitched of $expected scan flops"
}
puts "Scan stitch: $stitched flops in [dict size $chains] chains"
