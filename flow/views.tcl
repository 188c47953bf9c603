# ----------------------------------------------------------------------------
# views.tcl  Abstract, timing model or mode constraints for hand-off
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set view     $::env(VIEW_KIND)
set output   $::env(VIEW_OUT)

read_db $::env(VIEW_DATABASE)

# ---------------------------------------------------------------- abstract
# Every layer that the block uses is blocked over the whole outline, because
# the chip routes only M8 and M9 across it. Pins keep their own shapes, and
# the M7 straps of VDD and VSS stand as the supply pins.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ---------------------------------------------------------------- corners
# A timing model has exactly one corner in its session, because with several
# loaded every model gets the slow corner's clock-to-output. The mode
# constraints are written with all corners loaded, so that the reference
# register of the port budgets is the one nearest the mean at every corner.
set corners $::env(VIEW_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set tag   [string toupper $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x21} {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}

# ---------------------------------------------------------------- timing
# The port budgets count from the registers' mean clock arrival, so the
# parasitics come before the constraints.
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ---------------------------------------------------------------- model
# A load set after the parasitics is timed wrongly until they are read again.
if {$view eq "model"} {
  read_spef $::env(VIEW_SPEF)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name gifu_tlb_$corner -cell_name gifu_tlb $output
  exit
}

# ---------------------------------------------------------------- constraints
# The driving cells are written with the library of the first corner. The
# library name is dropped, so that the cell is found at any corner.
write_sdc $output.full
set source [open $output.full]
set text   [read $source]
close $source
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
set target [open $output w]
puts -nonewline $target $text
close $target
file delete $output.full
