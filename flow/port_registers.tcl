# ----------------------------------------------------------------------------
# port_registers.tcl  Port registers placed beside their pins
# ----------------------------------------------------------------------------
# The plan (section 9, Clocking) puts the port registers of each interface
# within a few microns of their pins. The placement stage sources this file
# ahead of global placement: every register of the request, translation and
# MMU link ports is packed into the free row sites nearest its pin, pins in
# order along their edge, and held there while the rest of the logic is
# placed around it. The APB ports, which reach logic first by design, the
# clocks, resets, scan and test ports are left to the placer.
#
# An input's port registers are those whose D pin it reaches through buffers
# and inverters, or, where there are none, those it first reaches through up
# to three levels of logic (an input or hold multiplexer), if there are at
# most 24; an output's port register drives it through buffers and
# inverters.

namespace eval port_place {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  # Row segments tried for each register, nearest first, and sites searched
  # either side of the pin.
  variable depth_rows  80
  variable depth_sites 400
  # An input's registers behind logic count as its port registers up to
  # this depth and number.
  variable max_gates     3
  variable max_registers 24
}

proc port_place::master {inst} {
  return [[$inst getMaster] getName]
}

proc port_place::is_register {inst} {
  return [regexp {^(SDFH|DFF)} [master $inst]]
}

proc port_place::is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [master $inst]]
}

proc port_place::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Registers whose D pin the net reaches through repeaters, and the gates met.
proc port_place::d_registers {net} {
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

proc port_place::registers_of {bterm} {
  variable max_gates
  variable max_registers
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    # Registers reached directly, or else those first reached through up to
    # max_gates levels of logic, if they are few (an input multiplexer).
    lassign [d_registers $net] registers gates
    for {set level 1} {![llength $registers] && $level <= $max_gates} {incr level} {
      set next {}
      foreach gate [lsort -unique $gates] {
        lassign [d_registers [output_net $gate]] behind beyond
        lappend registers {*}$behind
        lappend next {*}$beyond
      }
      set gates $next
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] > $max_registers} {
      return {}
    }
    return $registers
  }
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![is_repeater $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# ---------------------------------------------------------------- free sites
# Each row keeps a list of occupied intervals in database units: fixed
# instances (taps) and the registers already packed. Rows are already cut
# around the macros' halos and pin channels.
proc port_place::occupied_rows {} {
  variable block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
                    height [expr {[$box yMax] - [$box yMin]}] used {}]
  }
  set by_y {}
  set index 0
  foreach entry $rows {
    dict lappend by_y [dict get $entry y] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $by_y [$box yMin]]} continue
    foreach index [dict get $by_y [$box yMin]] {
      set entry [lindex $rows $index]
      if {[dict get $entry x0] < [$box xMax] && [dict get $entry x1] > [$box xMin]} {
        dict lappend entry used [list [$box xMin] [$box xMax]]
        lset rows $index $entry
      }
    }
  }
  return $rows
}

# Nearest free start to x for a cell of the given width in one row, or "".
proc port_place::free_start {entry x width site} {
  set x0 [dict get $entry x0]
  set x1 [dict get $entry x1]
  set x  [expr {$x0 + round(double($x - $x0) / $site) * $site}]
  set best ""
  for {set step 0} {$step < $port_place::depth_sites} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} continue
      set clear 1
      foreach span [dict get $entry used] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------- packing
proc port_place::run {} {
  variable block
  variable dbu
  variable depth_rows

  set core  [$block getCoreArea]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows  [occupied_rows]

  # Ports with their registers, by edge and in order along it.
  set wanted {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(req_|xl_|mmu_)} $name]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst [registers_of $bterm] {
      lappend wanted [list $name $inst $px $py]
    }
  }

  set placed {}
  set missing 0
  set moves {}
  foreach item [lsort -integer -index 2 [lsort -integer -index 3 $wanted]] {
    lassign $item name inst px py
    if {[dict exists $placed [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    # Rows nearest the pin's height first; the cost is the distance from
    # the pin to the cell's nearest corner.
    set reach [expr {$port_place::depth_sites * $site}]
    set candidates {}
    set index 0
    foreach entry $rows {
      set dx [expr {max(0, max([dict get $entry x0] - $px, $px - [dict get $entry x1]))}]
      if {$dx <= $reach} {
        set dy [expr {max(0, max([dict get $entry y] - $py, $py - [dict get $entry y] - [dict get $entry height]))}]
        lappend candidates [list $index [expr {$dx + $dy}]]
      }
      incr index
    }
    set best ""
    set best_cost 0
    set tried 0
    foreach candidate [lsort -integer -index 1 $candidates] {
      lassign $candidate index bound
      if {$best ne "" && $bound >= $best_cost} break
      if {[incr tried] > $depth_rows} break
      set entry [lindex $rows $index]
      set x [free_start $entry [expr {$px - $width / 2}] $width $site]
      if {$x eq ""} continue
      set entry_y [dict get $entry y]
      set dy [expr {max(0, max($entry_y - $py, $py - $entry_y - [dict get $entry height]))}]
      set dx [expr {max(0, max($x - $px, $px - $x - $width))}]
      set cost [expr {$dx + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $x]
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts "No free site near the pin of $name for [$inst getName]"
      incr missing
      continue
    }
    lassign $best index x
    set entry [lindex $rows $index]
    dict lappend entry used [list $x [expr {$x + $width}]]
    lset rows $index $entry
    $inst setOrient [[dict get $entry row] getOrient]
    $inst setLocation $x [dict get $entry y]
    $inst setPlacementStatus FIRM
    dict set placed [$inst getName] $inst
    lappend moves [expr {$best_cost / double($dbu)}]
  }
  if {$missing} {
    error "$missing port registers found no free site"
  }
  set count [llength $moves]
  puts [format "Port registers placed beside their pins: %d, farthest %.2f um, mean %.2f um" \
          $count [tcl::mathfunc::max 0 {*}$moves] \
          [expr {$count ? [tcl::mathop::+ {*}$moves] / $count : 0}]]
  return [dict values $placed]
}

# The registers are fixed (FIRM) through global placement and PLACED again after
# it, so that repair and legalisation may size and nudge them.
set port_registers [port_place::run]
