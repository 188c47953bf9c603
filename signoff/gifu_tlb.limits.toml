# Gifu-TLB sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells, and about 71,000 as synthesized with
# 48 micro-TLB entries; this is a ceiling at twice the first estimate
cells = 100000

[limits]
ir_drop_pct = 3

# M8 and M9 belong to the chip's power grid
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x21    = 0.8

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# ---------------------------------------------------------------- ports, func
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.43]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "xl_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.43]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "mmu_*"
modes     = ["func"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# clocks, resets, test pins and ras_error
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.43]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ---------------------------------------------------------------- ports, shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ---------------------------------------------------------------- goals
# Figures printed by the testbench's workload run, as FIGURE lines:
#   two_page_throughput_pct    100 x requests accepted / cycles, sustained hits of at most two pages, xl_ready high
#   multi_page_throughput_pct  100 x sum of ceil(k/2) / cycles, sustained hits of k = 1 to 16 pages
#   hit_latency_cycles         largest count of cycles from input register to output register, hits of at most two pages
[[goal]]
figure = "bench_two_page_throughput_pct"
min    = 99.9

[[goal]]
figure = "bench_multi_page_throughput_pct"
min    = 99.9

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline
# Frozen at RTL freeze: die 434.484 x 90.450 um around a core of
# 430.164 x 86.130 um, the base netlist at 43.5% starting utilization.
# Both revisions keep it.
[[goal]]
figure = "die_area_um2"
max    = 39300
