# ----------------------------------------------------------------------------
# gifu_tlb.toml  Sign-off configuration of the Gifu-TLB block
# ----------------------------------------------------------------------------
include = ["signoff/gifu_tlb.limits.toml", "signoff/gifu_tlb_power.toml",
           "signoff/gifu_tlb_$revision.toml"]
name    = "gifu_tlb-$revision"

# The timing audit of each mode at SS runs on one thread. It took 63 minutes
# for base (r10) and 115 minutes for ras (r15, beside a base run), against a
# limit of 120 at patience 6, so every time-out is multiplied by ten.
patience = 10

[vars]
revision = "base"

# ---------------------------------------------------------------- files
[files]
synth = "build/$revision/synth/gifu_tlb.v"
def   = "build/$revision/pnr/7_final.def"
gds   = "build/$revision/pnr/7_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gifu_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gifu_tlb_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each raw reset pin reaches only its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.core_blocked"]
reason = "four-phase access handshake and the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.request_write", "u_cdc.request_address", "u_cdc.request_data", "u_cdc.answer_data", "u_cdc.answer_error"]
reason = "access fields held stable while the synchronized request or acknowledge is up"

# ---------------------------------------------------------------- faults
[[fault]]
patch = "tests/faults/demap_frees_filled_entry.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/faults/reentry_in_empty_cycle.patch"
fails = "bench:run/test=hazards"
