# ----------------------------------------------------------------------------
# clock_arrival.tcl  Clock arrival at every register and macro at SS
# ----------------------------------------------------------------------------

set stage_input      $::env(FINAL_ODB)
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
read_spef $::env(SPEF)

set table [open $::env(OUT_FILE) w]
puts $table "pin\tcell\tclock\tearly_ps\tlate_ps"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {clk wclk rclk}
  } elseif {[$master isSequential]} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin_name $pins {
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} continue
    set name "[$inst getName]/$pin_name"
    with_output_to_variable report {report_arrival -digits 3 [sta::find_pin $name]}
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      set clock none
      set early ""
      set late ""
    }
    puts $table [join [list [string map {\\ {}} $name] [$master getName] $clock $early $late] \t]
  }
}
close $table
report_clock_latency -digits 1
