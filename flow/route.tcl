# ----------------------------------------------------------------------------
# route.tcl  Global route, repair on routed estimates, detailed route
# ----------------------------------------------------------------------------

set flow_dir        [file dirname [file normalize [info script]]]
set stage_input     $::env(RESULTS_DIR)/5_cts.odb
set corners         {ss ff}
set clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/port_buffers.tcl

set reports $results/reports
file mkdir $reports

# ---------------------------------------------------------------- global route
# Signals stay on M2 to M7, as set in the setup. The route must end without
# overflow, so no congestion is allowed.
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack groute

# ---------------------------------------------------------------- repair
# Setup at SS and hold at SS and FF on the routed estimates. The clock tree,
# its trunk and the macro clock buffers are held as built. Hold keeps 10 ps
# in hand, because extraction after detailed routing reads up to about 7 ps
# less hold slack than these estimates.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_keep
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin $setup_keep
set_dont_use $delay_cells
buffer_bare_ports BUFx2_ASAP7_75t_L
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_slack grepair
report_cell_classes grepair

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ---------------------------------------------------------------- repair on extraction
# The lane taps reach their registers over trunk wire, the centre tap over
# pad buffers, so the routed wire moves the skew between them away from the
# estimates. Hold is repaired once more on the extracted layout, and every
# net of a new or moved cell is routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
report_corner_slack extracted

set block  [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin $setup_keep
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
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
puts "Nets routed again after the hold repair: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ---------------------------------------------------------------- antennas
# The kit's LEF has no antenna rules, so the check is expected to be empty.
set antenna_nets [check_antennas -report_file $reports/6_route_antenna.rpt]
if {$antenna_nets > 0} {
  repair_antennas
  detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# ---------------------------------------------------------------- reports
# The database is written before extraction, which drops the router's
# patches.
save_stage 6_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
report_corner_slack route
report_cell_classes route
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes ss \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt
