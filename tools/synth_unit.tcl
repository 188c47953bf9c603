# ----------------------------------------------------------------------------
# synth_unit.tcl  gatesyn script for one unit alone
# ----------------------------------------------------------------------------

# output folder, unit, RTL files
lassign $argv output unit
set rtl_files [lrange $argv 2 end]

file mkdir $output
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The same cells and rules as the synthesis of the top (synth.tcl)
foreach liberty $::env(SYNTH_LIBERTY) { read_liberty $liberty }

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFL* DHL* DLL*
}

# ---------------------------------------------------------------- design
set parameters {}
foreach setting $::env(UNIT_PARAMETERS) { lappend parameters -parameter $setting }
read_rtl -top $unit {*}$parameters $rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $::env(UNIT_RESETS)
set_keep_hierarchy -all -across

# ---------------------------------------------------------------- synthesis
# A unit has no constraints of its own, so every clock takes the core
# clock's period, with the ports at a fifth of it.
synthesize -period $::env(UNIT_PERIOD_PS) -stages $output/stages

# ---------------------------------------------------------------- results
write_netlist -flat -paths $output/$unit.v
report_results > $output/results.txt
