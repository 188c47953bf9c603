# ----------------------------------------------------------------------------
# hold_timing.tcl  Hold paths behind the hold buffers, with and without
# ----------------------------------------------------------------------------
# The clock tree keeps its extracted parasitics in every pass, and only the
# nets that the hold buffers touch are estimated from placement. A placement
# estimate of the whole tree reads over 150 ps more latency at SS than its
# extraction.

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set corners  {ss ff}

# ---------------------------------------------------------------- design
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_64x21} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(HOLD_DEF)

define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram7_64x21} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $platform/setRC.tcl

# ---------------------------------------------------------------- pins
# Each line holds a pin and how it is reached: "to" for a timing end,
# "through" for a gate input that the buffers feed.
set to_pins      {}
set through_pins {}
set channel [open $::env(HOLD_PINS)]
while {[gets $channel line] >= 0} {
  lassign $line kind name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "pin $name not found"
  }
  if {$kind eq "to"} {
    lappend to_pins $pin
  } else {
    lappend through_pins $pin
  }
}
close $channel
puts "Pins: [llength $to_pins] ends, [llength $through_pins] gate inputs"

# ---------------------------------------------------------------- procedures
proc hold_cells_on {path} {
  set count 0
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [regexp {^hold[0-9]+$} [get_full_name $inst]] && [$pin is_load]} {
      incr count
    }
  }
  return $count
}

# The timer's skew counts the uncertainty and the reconvergence credit in.
# The report works the launch clock arrival out of it with the other values.
proc write_path {channel pass corner leaf path_end} {
  set path  [$path_end path]
  set start [[$path start_path] pin]
  set values {}
  foreach value [list [$path_end slack] [$path_end clk_skew] [$path_end margin] \
                   [$path_end target_clk_delay] [$path_end data_arrival_time] \
                   [$path_end data_required_time]] {
    lappend values [format %.2f [sta::time_sta_ui $value]]
  }
  puts $channel [join [concat [list $pass $corner [get_full_name $leaf] \
    [get_full_name [$path_end pin]] [get_full_name $start]] $values [hold_cells_on $path]] \t]
}

# Worst hold path at every listed end and through every listed gate input
proc time_pins {channel pass} {
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -to $::to_pins -scenes $corner \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      write_path $channel $pass $corner [$path_end pin] $path_end
    }
    foreach pin $::through_pins {
      foreach path_end [find_timing_paths -path_delay min -through $pin -scenes $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
        write_path $channel $pass $corner $pin $path_end
      }
    }
    set scene   [sta::find_scene $corner]
    set failing [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set short   [find_timing_paths -path_delay min -scenes $corner -slack_max 10 \
                   -group_path_count 1000000 -endpoint_path_count 1]
    puts [format "%-10s %-2s hold WNS %7.1f ps  TNS %10.1f ps  ends below 0 ps %5d, below 10 ps %5d" \
            $pass $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] \
            [llength $failing] [llength $short]]
  }
}

set output [open $::env(HOLD_OUT) w]
puts $output [join {pass corner leaf end start slack skew hold_time capture arrival required hold_cells} \t]

# ---------------------------------------------------------------- passes
# HOLD_PASSES may name a subset: extracted, mixed, stripped, nominal.
set passes {extracted mixed stripped nominal}
if {[info exists ::env(HOLD_PASSES)] && $::env(HOLD_PASSES) ne ""} {
  set passes $::env(HOLD_PASSES)
}

# ---------------------------------------------------------------- extracted
if {"extracted" in $passes} {
  read_spef $::env(HOLD_SPEF)
  time_pins $output extracted
}

# ---------------------------------------------------------------- estimated buffer nets
# Every net that a hold buffer touches is estimated from placement, every
# other net keeps its extraction. The difference to the pass before is the
# error of the estimate on these nets.
if {"mixed" in $passes} {
  estimate_parasitics -placement
  read_spef $::env(HOLD_KEPT_SPEF)
  time_pins $output mixed
}

# ---------------------------------------------------------------- without hold buffers
# The drivers that the repair resized keep their new size.
set hold_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
remove_buffers {*}$hold_names
set left [llength [get_cells -quiet -regexp {hold[0-9]+}]]
puts "Hold buffers taken out: [llength $hold_names], left: $left"
if {$left} {
  error "$left hold buffers could not be taken out"
}
estimate_parasitics -placement
read_spef $::env(HOLD_KEPT_SPEF)
if {"stripped" in $passes} {
  time_pins $output stripped

  set failing [open $::env(HOLD_OUT).failing w]
  puts $failing [join {corner end start slack skew hold_time capture arrival required} \t]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max 10 \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set values {}
      foreach value [list [$path_end slack] [$path_end clk_skew] [$path_end margin] \
                       [$path_end target_clk_delay] [$path_end data_arrival_time] \
                       [$path_end data_required_time]] {
        lappend values [format %.2f [sta::time_sta_ui $value]]
      }
      puts $failing [join [concat [list $corner [get_full_name [$path_end pin]] \
        [get_full_name [[[$path_end path] start_path] pin]]] $values] \t]
    }
  }
  close $failing
}

# ---------------------------------------------------------------- nominal
# The same layout without the derates of the constraints: the skew left is
# the tree's own, the rest came from the derates on the branches that the
# launch and capture clocks do not share.
if {"nominal" in $passes} {
  unset_timing_derate
  time_pins $output nominal
}
close $output
