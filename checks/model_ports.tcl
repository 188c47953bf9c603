# ----------------------------------------------------------------------------
# model_ports.tcl  Port timing at SS, flat or through the timing model
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set kind     $::env(PORTS_KIND)

# ---------------------------------------------------------------- libraries
# The constraints take their driving cell from the cell library.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# ---------------------------------------------------------------- design
# Flat timing reads the routed layout and its parasitics. The model is
# placed in a wrapper whose ports carry the block's names, so that both
# read the functional constraints as signed off.
if {$kind eq "flat"} {
  foreach macro {fakeregfile_64x64 fakeram7_64x21} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(PORTS_DATABASE)
  read_spef $::env(PORTS_SPEF)
} else {
  read_liberty $::env(PORTS_MODEL)
  read_verilog $::env(PORTS_WRAPPER)
  link_design gifu_tlb_wrapper
}

set clock_tree_built 1
read_sdc $::env(PORTS_SDC)
if {$kind eq "flat"} {
  read_spef $::env(PORTS_SPEF)
}

# ---------------------------------------------------------------- ports
# One input and one output of each interface. An input's figure is the
# setup that it needs before the capturing edge at the clock pin, from the
# latest arrival at the port that still meets timing. An output's figure is
# its latest arrival after the launching edge at the clock pin.
set ports {
  request     req_valid      input
  request     req_ready      output
  translation xl_ready       input
  translation xl_valid       output
  mmu_link    mmu_resp_valid input
  mmu_link    mmu_walk_valid output
  apb         apb_psel       input
  apb         apb_prdata[0]  output
}

set table [open $::env(PORTS_OUT) w]
foreach {interface port direction} $ports {
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  }
  if {$path eq ""} {
    error "$port has no timed path"
  }
  set points [get_property $path points]
  if {$direction eq "input"} {
    set clock   [get_property $path endpoint_clock]
    set latest  [expr {[get_property [lindex $points 0] arrival] + [get_property $path slack]}]
    set figure  [expr {[get_property $clock period] - $latest}]
    set check   setup
  } else {
    set clock   [get_property $path startpoint_clock]
    set figure  [get_property [lindex $points end] arrival]
    set check   clock_to_output
  }
  puts $table [join [list $interface $port $check [get_name $clock] [format %.1f $figure]] "\t"]
}
close $table
