# ----------------------------------------------------------------------------
# rebuffer_removal.tcl  Limits that fail without the placement's rebuffer cells
# ----------------------------------------------------------------------------

set stage_input $::env(PLACE_ODB)
source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

set out   $::env(OUT_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]

# Other repair cells can be taken out the same way, by name.
set cell_pattern {^rebuffer[0-9]+$}
if {[info exists ::env(CELL_PATTERN)]} {
  set cell_pattern $::env(CELL_PATTERN)
}

proc is_rebuffer {inst} {
  regexp $::cell_pattern [$inst getName]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc pin_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc summary {stage} {
  global out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$stage.rpt
  set scene [sta::cmd_scene]
  set line [format "%-8s slew %6d  capacitance %6d  fanout %6d  setup ends %6d  WNS %8.1f ps  TNS %10.1f ps" \
              $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
              [sta::max_fanout_violation_count] [sta::endpoint_violation_count max] \
              [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
              [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $line
  return $line
}

# ---------------------------------------------------------------- trees
# Each tree hangs on the net that its first cell is driven from. Its leaves
# are the pins it feeds, with the parity of the inverters on the way.
proc root_of {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_rebuffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_leaves {net parity} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_rebuffer $inst]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      if {[string match CKINV* [[$inst getMaster] getName]]} {
        set inverts 1
      }
      lappend found {*}[tree_leaves [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}]]
    } else {
      lappend found [list iterm $term $parity]
    }
  }
  foreach term [$net getBTerms] {
    lappend found [list bterm $term $parity]
  }
  return $found
}

set keep {}
if {[info exists ::env(KEEP_ROOTS)] && $::env(KEEP_ROOTS) ne ""} {
  set channel [open $::env(KEEP_ROOTS)]
  set keep [split [string trim [read $channel]] \n]
  close $channel
}
set trees [dict create]
set kept 0
foreach inst [$block getInsts] {
  if {[is_rebuffer $inst]} {
    set root [[root_of $inst] getName]
    if {$root in $keep} {
      incr kept
      continue
    }
    dict lappend trees $root $inst
  }
}
puts "Trees to remove [dict size $trees], cells kept $kept"

# ---------------------------------------------------------------- before
estimate_parasitics -placement
set lines [list [summary before]]

set slack_before [dict create]
dict for {root members} $trees {
  set driver [net_driver [$block findNet $root]]
  if {$driver ne ""} {
    dict set slack_before $root [pin_slack [pin_name $driver]]
  }
}

# ---------------------------------------------------------------- removal
# Loads of the root's polarity go back onto the root net. Loads of the other
# polarity go to an inverter of the root that is not part of the tree, or to
# one new INVx1 where there is none, so the logic stays as it was.
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set added_inverters 0
set shared_inverters 0
set tree_table [open $out/trees.tsv w]
puts $tree_table "root\tcells\tinverters\tleaves\tinverted_leaves\tinverter\tdriver\tslack_before"
dict for {root members} $trees {
  set root_net [$block findNet $root]
  set leaves [tree_leaves $root_net 0]
  set inverted {}
  foreach leaf $leaves {
    lassign $leaf kind term parity
    if {$parity} {
      lappend inverted $leaf
    }
  }

  set inverter_net ""
  set inverter_name ""
  if {[llength $inverted]} {
    foreach term [$root_net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && ![is_rebuffer $inst]
          && [regexp {^INVx} [[$inst getMaster] getName]]} {
        set inverter_net  [[$inst findITerm Y] getNet]
        set inverter_name [$inst getName]
        incr shared_inverters
        break
      }
    }
    if {$inverter_net eq ""} {
      set place [lindex $members 0]
      foreach inst $members {
        if {[string match *INV* [[$inst getMaster] getName]]
            && [[$inst findITerm A] getNet] eq $root_net} {
          set place $inst
          break
        }
      }
      set inverter_name removal_inverter$added_inverters
      set inverter [odb::dbInst_create $block $inverter_master $inverter_name]
      $inverter setLocation {*}[$place getLocation]
      $inverter setPlacementStatus PLACED
      set inverter_net [odb::dbNet_create $block ${inverter_name}_net]
      [$inverter findITerm A] connect $root_net
      [$inverter findITerm Y] connect $inverter_net
      incr added_inverters
    }
  }

  foreach leaf $leaves {
    lassign $leaf kind term parity
    set target [expr {$parity ? $inverter_net : $root_net}]
    $term disconnect
    $term connect $target
  }

  set inverters 0
  foreach inst $members {
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
  }
  set driver [net_driver $root_net]
  set driver_name [expr {$driver eq "" ? "port" : [pin_name $driver]}]
  puts $tree_table [join [list $root [llength $members] $inverters [llength $leaves] [llength $inverted] \
                            $inverter_name $driver_name \
                            [expr {[dict exists $slack_before $root] ? [dict get $slack_before $root] : ""}]] \t]
}
close $tree_table

set removed 0
foreach inst [concat {*}[dict values $trees]] {
  if {1} {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "Removed $removed cells, added $added_inverters inverters, reused $shared_inverters"

# ---------------------------------------------------------------- after
estimate_parasitics -placement
lappend lines [summary after]

proc worst_slew {names} {
  set worst ""
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}

proc net_pins {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names [string map {\\ {}} [pin_name $term]]
  }
  return $names
}

set slack_table [open $out/trees_after.tsv w]
set pin_table [open $out/tree_pins.tsv w]
puts $slack_table "root\tdriver_slack\tinverter_slack\tinput_slew\toutput_slew"
set channel [open $out/trees.tsv]
set tree_rows [split [string trim [read $channel]] \n]
close $channel
foreach row [lrange $tree_rows 1 end] {
  lassign [split $row \t] root cells inverters leaves inverted inverter driver
  set after ""
  set input_slew ""
  set output_slew ""
  set pins [net_pins [$block findNet $root]]
  if {$driver ne "port"} {
    set after [pin_slack $driver]
    set output_slew [worst_slew [list $driver]]
    set driver_inst [$block findInst [lindex [split $driver /] 0]]
    set inputs {}
    # Clocks are ideal at this stage, so a flop's output slew owes nothing
    # to its inputs.
    set sequential [[$driver_inst getMaster] isSequential]
    foreach term [$driver_inst getITerms] {
      if {$sequential} continue
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [pin_name $term]
      }
    }
    set input_slew [worst_slew $inputs]
  }
  set inverter_slack ""
  if {$inverter ne ""} {
    set inverter_slack [pin_slack $inverter/Y]
    lappend pins {*}[net_pins [[[$block findInst $inverter] findITerm Y] getNet]]
  }
  puts $slack_table [join [list $root $after $inverter_slack $input_slew $output_slew] \t]
  puts $pin_table "$root\t[join $pins { }]"
}
close $slack_table
close $pin_table

report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 \
  -format end > $out/setup_after.rpt

set summary_file [open $out/summary.txt w]
puts $summary_file [join $lines \n]
puts $summary_file "Removed $removed cells, added $added_inverters inverters, reused $shared_inverters"
close $summary_file
