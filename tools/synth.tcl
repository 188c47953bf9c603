# ----------------------------------------------------------------------------
# synth.tcl  gatesyn script for Gifu-TLB at the slow corner
# ----------------------------------------------------------------------------

# output folder, constraints, RTL files
lassign $argv output sdc
set rtl_files [lrange $argv 2 end]

file mkdir $output
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The first Liberty file sets the units (ps, fF), so the macros' files, which
# are in ns and pF, come last in the list.
foreach liberty $::env(SYNTH_LIBERTY) { read_liberty $liberty }
foreach lef $::env(SYNTH_LEF) { read_lef $lef }
flow_source $::env(SYNTH_WIRE_RC)

# ---------------------------------------------------------------- cells
# The platform's list (small cells that crowd the pins, scan flops, clock
# gates), then flops without a scan twin (DFFHQx4 has Q where the scan flop
# SDFH has QN only), falling-edge flops and latches. Clock gates that the RTL
# instantiates stay.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFL* DHL* DLL*
}

# ---------------------------------------------------------------- design
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
}
read_rtl -top gifu_tlb {*}$parameters $rtl_files

# Registers pair by name with the RTL for the sign-off's RTL check, which
# cannot follow registers that are joined or held as their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n apb_rst_n}

# Cells keep the path of the module they came from, so that they can be
# counted by unit in the flat netlist. Logic is still optimised across.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Synthesis times at the sign-off derate. Aimed 5% beyond it, the routed
# layouts still kept 185 ps (base) and 144 ps (ras) of setup at SS, and the
# extra cells cost power (run r26).
set_timing_derate -late -cell_delay 1.05
foreach macro {fakeregfile_64x64 fakeram7_64x21} {
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Top-level instances and their modules, for the count by unit
set units {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    dict set units [get_full_name $instance] [get_property $instance ref_name]
  }
}

# ---------------------------------------------------------------- synthesis
synthesize -stages $output/stages

# ---------------------------------------------------------------- results
write_netlist -flat -paths $output/gifu_tlb.v
report_results                > $output/results.txt
report_estimate -path_count 4 > $output/estimate.txt
report_cell_usage -flat       > $output/cell_usage.txt
report_checks -path_count 20  > $output/checks.txt
report_self_check             > $output/self_check.txt
write_register_record -flat   $output/registers.tsv

# ---------------------------------------------------------------- count by unit
# Each cell of the netlist goes to the longest unit name that prefixes it,
# and cells outside every unit to the top. Macros are counted apart.
proc owner_of {name units} {
  set owner ""
  set at -1
  while {[set at [string first . $name [expr {$at + 1}]]] >= 0} {
    set prefix [string range $name 0 [expr {$at - 1}]]
    if {[dict exists $units $prefix]} { set owner $prefix }
  }
  return $owner
}

set by_unit [dict map {unit module} $units { list 0 0 }]
dict set by_unit (top) {0 0}
dict set units (top) gifu_tlb
set netlist [open $output/gifu_tlb.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  ([A-Za-z0-9_]+) \\?(\S+) +\($} $line -> cell name]} continue
  set owner [owner_of $name $units]
  if {$owner eq ""} { set owner (top) }
  lassign [dict get $by_unit $owner] cells macros
  if {[string match fake* $cell]} { incr macros } else { incr cells }
  dict set by_unit $owner [list $cells $macros]
}
close $netlist

set by_module {}
dict for {unit module} $units { dict set by_module $module {0 0 0} }
dict for {unit counts} $by_unit {
  set module [dict get $units $unit]
  lassign [dict get $by_module $module] instances cells macros
  lassign $counts unit_cells unit_macros
  dict set by_module $module [list [incr instances] [incr cells $unit_cells] [incr macros $unit_macros]]
}

set report [open $output/cells_by_unit.txt w]
puts $report [format "%-32s %-22s %8s %7s" instance module cells macros]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] cells macros
  puts $report [format "%-32s %-22s %8d %7d" $unit [dict get $units $unit] $cells $macros]
}
puts $report ""
puts $report [format "%-22s %9s %8s %7s" module instances cells macros]
set total_cells  0
set total_macros 0
foreach module [lsort [dict keys $by_module]] {
  lassign [dict get $by_module $module] instances cells macros
  puts $report [format "%-22s %9d %8d %7d" $module $instances $cells $macros]
  incr total_cells  $cells
  incr total_macros $macros
}
puts $report ""
puts $report [format "%-22s %9s %8d %7d" total "" $total_cells $total_macros]
close $report
