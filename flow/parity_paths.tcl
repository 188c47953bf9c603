# ----------------------------------------------------------------------------
# parity_paths.tcl  Routed setup slack of the ras parity paths
# ----------------------------------------------------------------------------

set stage_input $::env(PARITY_ODB)
source flow/setup.tcl
read_spef $::env(PARITY_SPEF)

proc worst {title from to} {
  foreach {option cells} [concat $from $to] {
    if {[llength $cells] == 0} {
      puts [format "%-44s  no such cells" $title]
      return
    }
  }
  set paths [find_timing_paths -path_delay max {*}$from {*}$to -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "%-44s  no path" $title]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-44s  %8.1f ps  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ---------------------------------------------------------------- groups
set utlb_tags  [get_cells -quiet {u_utlb.g_tag*}]
set utlb_ras   [get_cells -quiet {u_utlb.g_ras.*}]
set pmt_keys   [get_cells -quiet {u_pmt.g_entry*}]
set pmt_ras    [get_cells -quiet {u_pmt.g_ras.*}]
set regs_ras   [get_cells -quiet {u_regs.g_tag_error.*}]
set matches    [get_cells -quiet {u_utlb.match0* u_utlb.match1*}]

puts "setup slack at SS, routed and extracted (func mode)"
worst "micro-TLB tags to match registers (S3)"   [list -from $utlb_tags] [list -to $matches]
worst "micro-TLB tags to ras registers"          [list -from $utlb_tags] [list -to $utlb_ras]
worst "micro-TLB ras registers to anywhere"      [list -from $utlb_ras]  {}
worst "PMT keys to anywhere (S5 decision)"       [list -from $pmt_keys]  {}
worst "PMT ras registers to anywhere"            [list -from $pmt_ras]   {}
worst "anywhere to PMT ras registers"            {}                      [list -to $pmt_ras]
worst "anywhere to error count registers"        {}                      [list -to $regs_ras]
worst "whole design"                             {}                      {}
