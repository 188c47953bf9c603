# ----------------------------------------------------------------------------
# gifu_tlb_ras.toml  Ras revision: design description
# ----------------------------------------------------------------------------
design = "design_ras.json"
