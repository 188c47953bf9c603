# ----------------------------------------------------------------------------
# gifu_tlb_base.toml  Base revision: design description
# ----------------------------------------------------------------------------
design = "design.json"
