# ----------------------------------------------------------------------------
# clock_slew.tcl  Worst and mean slew at the registers' clock pins, one corner
# ----------------------------------------------------------------------------
# Environment: FINAL_ODB (routed database), SPEF (its parasitics), CORNER
# (ss, tt or ff), with PLATFORM_DIR, RESULTS_DIR and SDC_FILE as the flow's
# stages take them. Clock gates are left out; the sign-off's clocks check is
# the judge, and this measure read 1.3 ps above its figure on the release
# 1.0 base layout (29.9 against 28.6 ps at TT).
set stage_input      $::env(FINAL_ODB)
set corners          [list $::env(CORNER)]
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
read_spef $::env(SPEF)
set worst     0.0
set worst_pin ""
set count     0
set sum       0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set slew [get_property [sta::find_pin "[$inst getName]/CLK"] slew_max]
  incr count
  set sum [expr {$sum + $slew}]
  if {$slew > $worst} {
    set worst     $slew
    set worst_pin [$inst getName]/CLK
  }
}
if {$count == 0} {
  error "clock_slew: no register clock pins found"
}
puts [format "clock pin slew at %s: %d registers, worst %.1f ps at %s, mean %.1f ps" \
        $::env(CORNER) $count $worst $worst_pin [expr {$sum / $count}]]
