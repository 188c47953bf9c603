# ----------------------------------------------------------------------------
# gifu_tlb_base.toml  Base revision: design description
# ----------------------------------------------------------------------------
design = "design.json"

# ---------------------------------------------------------------- release 1.1 goals
# Release 1.0 (r17): 70,691 synthesized cells, 17,862 registers each with an
# inverter; the bound takes 60% of those inverters away.
[[goal]]
figure = "synth_cells"
max    = 60000

# Release 1.0 (r17): 13,482.7 um2; the bound is 5% below.
[[goal]]
figure = "cell_area_um2"
max    = 12809

# Release 1.0 (r17): 165.1 mW at TT on the workload; the bound is 3 mW below.
[[goal]]
figure = "power_mw"
max    = 162.1

# Release 1.0 (r17): +122 ps; half of it stays for a faster speed grade.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.060
