# ----------------------------------------------------------------------------
# gifu_tlb_ras.toml  Ras revision: design description and frozen boundary
# ----------------------------------------------------------------------------
design = "design_ras.json"

# ---------------------------------------------------------------- frozen
# The final RTL drop keeps the base revision's outline, pin names and pin
# positions; cells and macros may move.
[frozen]
start  = "build/base/pnr/7_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the ras revision replaces base in the same slot of the chip floorplan"

# ---------------------------------------------------------------- release 1.1 goals
# Release 1.0 (r16): 76,112 synthesized cells, 18,104 registers each with an
# inverter; the bound takes 60% of those inverters away.
[[goal]]
figure = "synth_cells"
max    = 65250

# Release 1.0 (r16): 14,131.1 um2; the bound is 5% below.
[[goal]]
figure = "cell_area_um2"
max    = 13424

# Release 1.0 (r16): 166.1 mW at TT on the workload; the bound is 3 mW below.
[[goal]]
figure = "power_mw"
max    = 163.1

# Release 1.0 (r16): +124 ps; half of it stays for a faster speed grade.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.060
