# ----------------------------------------------------------------------------
# mutant94.ys  Model of the PMT stale-bit miter for the induction proof
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- read
read_slang --top mutant94_miter gifu_pkg.sv gifu_find_first.sv ICGx1_ASAP7_75t_L.sv gifu_clock_gate.sv gifu_pmt.sv mutant94_miter.sv
# The table's own checks are left out; the miter states the invariants
chformal -remove a:src=gifu_pmt*
prep -top mutant94_miter
flatten

# ---------------------------------------------------------------- cut
# Keys and PMT compares, with their gated clocks, take a free value in every
# cycle. The claims hold for any value, so the proof covers the design.
cutpoint c:$driver$u_design.g_entry* c:$driver$u_design.compare* c:$driver$u_design.key_equal
memory_map
opt_clean

# One clock is left: every step of the proof is one core_clk cycle
select -assert-none t:$*latch*
select -assert-none t:$*dff* t:$mem* %u %x:+[CLK] t:$*dff* t:$mem* %u %d w:clk %d

# ---------------------------------------------------------------- AIGER
async2sync
chformal -assume -early
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
select -assert-count 6 t:$assert
write_aiger -zinit mutant94.aig
