# ----------------------------------------------------------------------------
# pnr_final_checks.tcl  laypnr's wiring check of the final layout
# ----------------------------------------------------------------------------
# Sourced by the final stage after its own checks (FINAL_CHECKS_TCL). It
# stops the stage on an open, a dead end, a ring or a joint by metal alone.

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "check_wiring found $wiring_faults faults"
}
