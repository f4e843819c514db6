# ==============================================================
# saltarello_dnr.limits.toml
# Sign-off limits of the Saltarello-DNR block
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

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]               # functional clock, 1.125 GHz
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]               # scan shift, 250 MHz
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]                # stream ports: fetch side in, encoder core out
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                # input stream's ready, to the reference-fetch engine: the input side's distance
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]                # scan shift, same share of the period
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]                       # one 4K 4:2:0 10-bit stream at 30 fps per instance
figure = "bench_samples_per_cycle"
min = 0.335

[[goal]]                       # L outline fixed at RTL freeze: 236.574 x 160.110 um box at 54%
figure = "die_area_um2"
max = 37878.0
