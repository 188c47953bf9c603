# ----------------------------------------------------------------------------
# port_buffers.tcl  Buffers back on ports that repair left bare
# ----------------------------------------------------------------------------

# Setup repair may take out the buffer that buffer_ports put on a signal
# port, when the port then drives one gate. Each such port gets a buffer
# again, and its port net is held, so that later repair can size the buffer
# but not remove it. A layout in which every port kept its buffer is left
# exactly as it is. The clocks, and scan_en and test_mode, which both modes
# hold by case analysis, need no port buffer.
proc buffer_bare_ports {buffer_cell} {
  set block  [ord::get_db_block]
  set exempt {core_clk apb_clk scan_en test_mode}
  set added  {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $exempt} continue
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
    set_dont_touch [get_nets [$net getName]]
    lappend added [$bterm getName]
  }
  puts "port buffers added: [llength $added] $added"
  return [llength $added]
}
