rtl/dnr_pkg.sv
rtl/dnr_clock_gate.sv
rtl/dnr_sram_256x128.sv
rtl/dnr_sram_256x64.sv
rtl/dnr_regfile_128x64.sv
rtl/dnr_in_port.sv
rtl/dnr_config.sv
rtl/dnr_vectors.sv
rtl/dnr_window.sv
rtl/dnr_sequencer.sv
rtl/dnr_fetch.sv
rtl/dnr_dct8_forward.sv
rtl/dnr_dct8_inverse.sv
rtl/dnr_dct_row.sv
rtl/dnr_transpose.sv
rtl/dnr_dct_col.sv
rtl/dnr_idct.sv
rtl/dnr_cube.sv
rtl/dnr_temporal.sv
rtl/dnr_blend.sv
rtl/dnr_drain.sv
rtl/saltarello_dnr.sv
