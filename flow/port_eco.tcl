# ----------------------------------------------------------------------------
# port_eco.tcl  Port registers pulled back beside their pins after routing
# ----------------------------------------------------------------------------
# Not part of the build: the final stage (finish.tcl) sourced it from commit
# 3a1270b to release 1.3 (commit d46865f), where it moved one register of the
# ras layout. The layouts after release 1.3 need no such move, so the stage
# no longer runs it; the port register check still fails any register
# beyond 10 um. To use it again, source it in finish.tcl before the fill
# and, when port_eco::run returns more than 0, run detailed_route.
# The placement stage packs each port register beside its pin and then lets
# repair and legalisation nudge it. The hold repairs of the routing stage
# can push one further out than the few microns of "Gifu-TLB
# specification", section 9. Sourced on the routed database before fill, it
# moves every register of the request, translation and MMU link ports that
# lies more than max_um from its nearest pin to the nearest row site
# towards that pin whose cells may move, holds the other port registers
# while the legaliser makes room, and routes every net of a moved cell
# again. Where no register is that far, nothing is changed. Distances are
# those of the port register check: from the pin's box to the cell's box,
# x and y added.
#
# The registers are found as the placement stage finds them
# (port_registers.tcl).

namespace eval port_eco {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  variable max_um 10.0
  # Rows searched below and above the pin's reach, and sites either side.
  variable window_um 12.0
}

proc port_eco::is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc port_eco::is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_eco::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers whose D pin the net reaches through repeaters, and the gates met.
proc port_eco::d_registers {net} {
  set registers {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      } elseif {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      } else {
        lappend gates $inst
      }
    }
  }
  return [list $registers $gates]
}

# As the placement stage finds them: an input's registers reached directly,
# or else those first reached through up to three levels of logic (an input
# or hold multiplexer), if there are at most 24.
proc port_eco::registers_of {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [d_registers $net] registers gates
    for {set level 1} {![llength $registers] && $level <= 3} {incr level} {
      set next {}
      foreach gate [lsort -unique $gates] {
        lassign [d_registers [output_net $gate]] behind beyond
        lappend registers {*}$behind
        lappend next {*}$beyond
      }
      set gates $next
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] > 24} {
      return {}
    }
    return $registers
  }
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![is_repeater $driver]} break
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc port_eco::box_distance {box pin} {
  set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# Each port register with its nearest pin's box and its distance in dbu.
proc port_eco::registers {} {
  variable block
  set nearest {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(req_|xl_|mmu_)} [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst [registers_of $bterm] {
      set distance [box_distance [$inst getBBox] $pin]
      set name [$inst getName]
      if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 2]} {
        dict set nearest $name [list $inst $pin $distance]
      }
    }
  }
  return $nearest
}

# The nearest spot for inst towards pin, as {x y orient cost}, where every
# cell it would cover may move: placed, not a port register, no clock cell.
# Returns "" when no such spot is nearer than the register already is.
proc port_eco::target {inst pin keep} {
  variable block
  variable dbu
  variable window_um
  set width  [[$inst getMaster] getWidth]
  set reach  [expr {round($window_um * $dbu)}]
  set px     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set best   ""
  set best_cost [box_distance [$inst getBBox] $pin]

  # Cells near the pin, by row height
  set cells {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] < $px - 2 * $reach || [$box xMin] > $px + 2 * $reach} continue
    if {[$box yMax] < [$pin yMin] - 2 * $reach || [$box yMin] > [$pin yMax] + 2 * $reach} continue
    lappend cells $other
  }

  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$rbox yMin] > [$pin yMax] + $reach || [$rbox yMax] < [$pin yMin] - $reach} continue
    if {[$rbox xMax] < $px - $reach || [$rbox xMin] > $px + $reach} continue
    set y [$rbox yMin]
    set start [expr {$px - $width / 2}]
    set start [expr {[$rbox xMin] + round(double($start - [$rbox xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach x [lsort -unique [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]]] {
        if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
        set height [expr {[$rbox yMax] - $y}]
        set dx [expr {max(0, max($x - [$pin xMax], [$pin xMin] - $x - $width))}]
        set dy [expr {max(0, max($y - [$pin yMax], [$pin yMin] - $y - $height))}]
        set cost [expr {$dx + $dy}]
        if {$cost >= $best_cost} continue
        set movable 1
        foreach other $cells {
          set box [$other getBBox]
          if {[$box xMin] >= $x + $width || [$box xMax] <= $x} continue
          if {[$box yMin] >= $y + $height || [$box yMax] <= $y} continue
          if {[$other getPlacementStatus] ne "PLACED" || [dict exists $keep [$other getName]]
              || [[$other getMaster] isBlock] || [[output_net $other] getSigType] eq "CLOCK"} {
            set movable 0
            break
          }
        }
        if {$movable} {
          set best [list $x $y [$row getOrient] $cost]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc port_eco::run {} {
  variable block
  variable dbu
  variable max_um

  set nearest [registers]
  set far {}
  dict for {name entry} $nearest {
    lassign $entry inst pin distance
    if {$distance > $max_um * $dbu} {
      lappend far $entry
    }
  }
  if {![llength $far]} {
    puts [format "Port registers beyond %.1f um of their pins after routing: none" $max_um]
    return 0
  }

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  set moved 0
  foreach entry $far {
    lassign $entry inst pin distance
    set spot [target $inst $pin $nearest]
    if {$spot eq ""} {
      puts [format "Port register %s at %.2f um: no nearer spot" [$inst getName] [expr {$distance / double($dbu)}]]
      continue
    }
    lassign $spot x y orient cost
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "Port register %s moved from %.2f to %.2f um of its pin" [$inst getName] \
            [expr {$distance / double($dbu)}] [expr {$cost / double($dbu)}]]
    incr moved
  }

  # The legaliser makes room; every port register holds its place.
  set held {}
  dict for {name entry} $nearest {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach entry $far {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
    incr shifted
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Port register ECO: $moved moved, $shifted cells shifted, [dict size $touched] nets routed again"
  global_route -end_incremental
  return $moved
}
