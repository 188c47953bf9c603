# ----------------------------------------------------------------------------
# finish.tcl  Fill, final checks, final layout and netlist
# ----------------------------------------------------------------------------

set flow_dir         [file dirname [file normalize [info script]]]
set stage_input      $::env(RESULTS_DIR)/6_route.odb
set corners          {ss tt ff}
set clock_tree_built 1
source $flow_dir/setup.tcl

set reports $results/reports
file mkdir $reports

# ---------------------------------------------------------------- fill
# Plain fillers of both threshold voltages close every row. Decap cells are
# left out, because placed after routing they can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# ---------------------------------------------------------------- checks
# Each check stops the stage when it finds a fault.
check_placement -verbose

# The router's check writes an empty report on a clean layout.
drt::check_drc -output_file $reports/7_final_drc.rpt
if {[file size $reports/7_final_drc.rpt] > 0} {
  error "the router's check found markers, see $reports/7_final_drc.rpt"
}

set antenna_nets [check_antennas -report_file $reports/7_final_antenna.rpt]
if {$antenna_nets > 0} {
  error "check_antennas found $antenna_nets nets"
}

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}

if {[info exists ::env(FINAL_CHECKS_TCL)] && $::env(FINAL_CHECKS_TCL) ne ""} {
  source $::env(FINAL_CHECKS_TCL)
}

# ---------------------------------------------------------------- results
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 7_final
write_verilog $results/7_final.v

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_final.spef
read_spef $results/7_final.spef
report_corner_slack final
report_cell_classes final
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_clock_skew -digits 1 > $reports/7_final_skew.rpt
report_design_area
