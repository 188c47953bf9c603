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
