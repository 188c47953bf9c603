# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, design repair and legalisation
# ----------------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set stage_input $::env(RESULTS_DIR)/3_scan.odb
source $flow_dir/setup.tcl

set reports $results/reports
file mkdir $reports

proc run_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    source $::env($variable)
  }
}

# ---------------------------------------------------------------- ties
# Every tied pin gets its own tie cell, placed with its load, so that no
# tie net spans the block. The macros' write masks alone hold over 1,000.
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# ---------------------------------------------------------------- port registers
# Packed beside their pins and held there through global placement.
source $flow_dir/port_registers.tcl

# ---------------------------------------------------------------- global placement
# Clocks are ideal until the tree is built.
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
run_hook POST_GLOBAL_PLACE_TCL

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
run_hook POST_DETAIL_PLACE_TCL

# ---------------------------------------------------------------- gates
# The stage fails on a gap in the constraints or a supply pin left open.
check_setup -verbose > $reports/4_place_check_setup.rpt
if {[file size $reports/4_place_check_setup.rpt] > 0} {
  error "check_setup found gaps, see $reports/4_place_check_setup.rpt"
}

global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout input_pins} \
  -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end > $reports/4_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area

save_stage 4_place
