# ----------------------------------------------------------------------------
# port_registers.tcl  Port registers of the routed layout at one corner
# ----------------------------------------------------------------------------
# For every data port of the request, translation and MMU link interfaces
# (core_clk), an input's port registers are those whose D pin it reaches
# through buffers and inverters, or, where there are none, those it first
# reaches through up to three levels of logic (an input or hold
# multiplexer), if there are at most 24; an output's port register drives it
# through buffers and inverters. The script writes, for
# each, its distance from the pin and its late clock arrival, and sums each
# interface up: insertion delay (mean, least and most arrival) and the
# spread about the mean. It fails when
#   - a port has no port register by that rule,
#   - a port register lies further than PORT_MAX_UM from its pin, or, where
#     several ports reach it, from the nearest of their pins,
#   - an arrival is further than PORT_MAX_SPREAD_PS from its interface's mean.
# The clock and reset pins, the scan ports and test_mode (held constant in
# the functional mode) and the ras_error status output are left out. So is
# the APB interface: as an APB3 slave it decodes the address and answers
# within the access, from logic (enable muxes on the written registers, the
# read-data multiplexer, pready and pslverr), and the specification places
# no register at its pins; its 5 ns budgets are timed by sign-off.
#
# Environment: PLATFORM_DIR, PORT_DEF, PORT_SPEF, PORT_SDC, PORT_CORNER
# (SS, TT or FF), PORT_TABLE (per-register rows), PORT_MAX_UM,
# PORT_MAX_SPREAD_PS.

set platform $::env(PLATFORM_DIR)
set corner   $::env(PORT_CORNER)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeram7_64x21.lef
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram7_64x21.lib
read_def $::env(PORT_DEF)
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_um     $::env(PORT_MAX_UM)
set max_spread $::env(PORT_MAX_SPREAD_PS)

# ---------------------------------------------------------------- helpers
proc master_of {cell} {
  return [get_property $cell ref_name]
}

proc is_repeater {cell} {
  return [regexp {^(BUF|INV|HB)} [master_of $cell]]
}

proc is_register {cell} {
  return [regexp {^(SDFH|DFF)} [master_of $cell]]
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

# Registers whose D pin a net reaches through repeaters, and the gates met.
proc d_registers {net} {
  set registers {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[is_repeater $cell]} {
        lappend queue [get_nets -of_objects [pin_named $cell Y]]
      } elseif {[is_register $cell]} {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend registers $cell
        }
      } else {
        lappend gates $cell
      }
    }
  }
  return [list $registers $gates]
}

# Port registers of an input: those reached through repeaters, or, where
# there are none, those first reached through up to three levels of logic
# if there are at most 24. Otherwise the gates met are returned as logic.
proc input_registers {net} {
  lassign [d_registers $net] registers gates
  set met $gates
  for {set level 1} {![llength $registers] && $level <= 3} {incr level} {
    set next {}
    foreach gate [lsort -unique $gates] {
      set output [get_pins -of_objects $gate -filter "direction == output"]
      lassign [d_registers [get_nets -of_objects $output]] behind beyond
      lappend registers {*}$behind
      lappend next {*}$beyond
    }
    set gates $next
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] >= 1 && [llength $registers] <= 24} {
    return [list $registers {}]
  }
  return [list {} [lmap gate [lrange $met 0 0] {get_full_name $gate}]]
}

# The register that drives an output pin's net through repeaters.
proc output_register {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list {} "no driver"]
    }
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return [list $cell {}]
    }
    if {![is_repeater $cell]} {
      return [list {} [get_full_name $driver]]
    }
    set net [get_nets -of_objects [pin_named $cell A]]
  }
  return [list {} "repeater chain"]
}

# Late arrival of the rising clock at a register's clock pin, in ps.
proc clock_arrival {cell} {
  set pin  [pin_named $cell CLK]
  set scratch $::env(PORT_TABLE).arrival
  sta::redirect_file_begin $scratch
  report_arrival $pin
  sta::redirect_file_end
  set file [open $scratch]
  set text [read $file]
  close $file
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc distance_um {cell bterm} {
  global dbu
  set inst [sta::sta_to_db_inst $cell]
  set box  [$inst getBBox]
  set pin  [$bterm getBBox]
  set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
  return [expr {($dx + $dy) / double($dbu)}]
}

proc interface_of {name} {
  foreach {prefix interface} {req_ request xl_ translation mmu_ link} {
    if {[string match $prefix* $name]} {
      return $interface
    }
  }
  return ""
}

# ---------------------------------------------------------------- ports
set skipped {apb_clk apb_rst_n core_clk core_rst_n scan_en test_mode ras_error}
set rows {}
set failures 0
set arrivals [dict create]
set distances [dict create]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$name in $skipped || [string match scan_* $name] || [string match apb_* $name]} continue
  set interface [interface_of $name]
  if {$interface eq ""} {
    puts "FAIL  port $name belongs to no interface"
    incr failures
    continue
  }
  set sta_net [get_nets [$net getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [input_registers $sta_net] registers logic
    if {[llength $logic]} {
      puts "FAIL  input $name reaches logic before a register: [lindex $logic 0]"
      incr failures
      continue
    }
  } else {
    lassign [output_register $sta_net] register logic
    set registers [expr {$register eq "" ? {} : [list $register]}]
    if {$logic ne ""} {
      puts "FAIL  output $name is driven by logic, not a register: $logic"
      incr failures
    }
  }
  if {![llength $registers]} {
    puts "FAIL  port $name has no port register"
    incr failures
    continue
  }
  foreach register $registers {
    set distance [distance_um $register $bterm]
    set arrival  [clock_arrival $register]
    dict lappend arrivals $interface [list $name [get_full_name $register] $arrival]
    lappend rows [format "%s\t%s\t%s\t%.2f\t%.1f" $interface $name [get_full_name $register] $distance $arrival]
    dict lappend distances [get_full_name $register] [list $distance $name]
  }
}

# A register that several inputs reach (a lane's valid bit from req_valid and
# its mask bit) can lie beside only one of their pins: it is held to the
# nearest.
dict for {register entries} $distances {
  lassign [lindex [lsort -real -index 0 $entries] 0] distance name
  if {$distance > $max_um} {
    puts [format "FAIL  %s: port register %s lies %.1f um from the pin (at most %s)" \
            $name $register $distance $max_um]
    incr failures
  }
}

file delete $::env(PORT_TABLE).arrival
set table [open $::env(PORT_TABLE) w]
puts $table "interface\tport\tregister\tdistance_um\tarrival_ps"
puts $table [join $rows \n]
close $table

# ---------------------------------------------------------------- balance
puts "Port registers at $corner: late clock arrival (insertion delay) in ps"
puts [format "%-12s %6s %8s %8s %8s %8s" interface regs mean least most spread]
dict for {interface entries} $arrivals {
  set values [lmap entry $entries {lindex $entry 2}]
  set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set least  [tcl::mathfunc::min {*}$values]
  set most   [tcl::mathfunc::max {*}$values]
  set spread [expr {max($most - $mean, $mean - $least)}]
  puts [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $interface [llength $values] $mean $least $most $spread]
  if {$spread > $max_spread} {
    incr failures
    foreach entry $entries {
      lassign $entry port register arrival
      if {abs($arrival - $mean) > $max_spread} {
        puts [format "FAIL  %s: %s arrives at %.1f ps, %.1f ps from the mean (at most %s)" \
                $port $register $arrival [expr {$arrival - $mean}] $max_spread]
      }
    }
  }
}

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
