# ==============================================================
# saltarello_dnr.common.toml
# Sign-off settings shared by both outlines
# ==============================================================

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# --------------------------------------------------------------
# Structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]",
          "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 127 to 120 of an input beat hold no field in any packet type (interface specification, section 2)"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
mode = "func"
