# ==============================================================
# saltarello_dnr_rect.limits.toml
# Sign-off limits of the rectangular derivative, 1.25 GHz
# ==============================================================

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the 50,000 placed cells planned

[limits]
derate_percent = 5             # OCV on cells and nets, early and late
ir_drop_pct = 3                # static IR drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # chip grid on M8 and M9

[power]                        # 3.0 and 1.5 mW at 1.125 GHz, scaled to 1.25 GHz and rounded up
macro_mw.fakeram_256x128 = 3.4
macro_mw.fakeram_256x64 = 1.7
macro_mw.fakeregfile_128x64 = 1.7

[[timing.clock]]               # functional clock, 1.25 GHz
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]               # scan shift, 250 MHz
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]                # stream ports, 50% and 40% of the period as in the L
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                # input stream's ready, to the reference-fetch engine: the input side's distance
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                # scan shift, same shares of the period
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]                       # one 4K 4:2:0 10-bit stream at 30 fps per instance
figure = "bench_samples_per_cycle"
min = 0.335

[[goal]]                       # rectangle with 10% less area than the L's 31,083 um2
figure = "die_area_um2"
max = 28000.0

[[goal]]                       # workload power at 800 ps, TT, as in release 2.1
figure = "power_mw"
max = 90.0
