# ----------------------------------------------------------------------------
# power_cells.tcl  Power of every cell at TT on the workload
# ----------------------------------------------------------------------------

set lib_dir   /opt/orfs/flow/platforms/asap7/lib/NLDM
set signoff   $::env(SIGNOFF_DIR)
set out       $::env(OUT_DIR)

# ---------------------------------------------------------------- views
# The kit's TT Liberty in all three Vt, then the macro views that the
# sign-off run wrote for its power step.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $signoff/power/macro0.lib
read_liberty $signoff/power/macro1.lib

# Fill and tap cells have no Liberty and draw no power.
read_verilog $::env(NETLIST)
link_design gifu_tlb

read_spef $signoff/parasitics/TT.spef

# ---------------------------------------------------------------- activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# The activity file keeps its figures in the namespace so.
namespace eval ::so {}
source $signoff/activity/activity.tcl

# ---------------------------------------------------------------- power
report_power -digits 6 > $out/report_power.txt

set table [open $out/cells.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                       {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
