# ==============================================================
# saltarello_dnr.outline_rect.toml
# Sign-off settings of the rectangular outline alone
# ==============================================================

# --------------------------------------------------------------
# Outline fixed by the area limit
# --------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 204.9
max    = 205.0

[[goal]]
figure = "die_height_um"
min    = 136.6
max    = 136.7

# --------------------------------------------------------------
# Supply bumps
# --------------------------------------------------------------

[power]
# The L's pads: 16 um wide, 64 um apart along every second M9 strap of a rail (32 um apart), staggered
# between those straps, each feeding its strap at three points. Over the 136.62 um box that pitch gives two
# pads a strap, 14 a rail, in four rows 32 um apart with the top row 12.6 um below the north edge, so that
# the window and vector memories there have a pad row within 32 um as in the L.
sources.VDD = [
    ["M9", 9.2, 52.0], ["M9", 9.2, 60.0], ["M9", 9.2, 68.0],
    ["M9", 9.2, 116.0], ["M9", 9.2, 124.0], ["M9", 9.2, 132.0],
    ["M9", 41.2, 20.0], ["M9", 41.2, 28.0], ["M9", 41.2, 36.0],
    ["M9", 41.2, 84.0], ["M9", 41.2, 92.0], ["M9", 41.2, 100.0],
    ["M9", 73.2, 52.0], ["M9", 73.2, 60.0], ["M9", 73.2, 68.0],
    ["M9", 73.2, 116.0], ["M9", 73.2, 124.0], ["M9", 73.2, 132.0],
    ["M9", 105.2, 20.0], ["M9", 105.2, 28.0], ["M9", 105.2, 36.0],
    ["M9", 105.2, 84.0], ["M9", 105.2, 92.0], ["M9", 105.2, 100.0],
    ["M9", 137.2, 52.0], ["M9", 137.2, 60.0], ["M9", 137.2, 68.0],
    ["M9", 137.2, 116.0], ["M9", 137.2, 124.0], ["M9", 137.2, 132.0],
    ["M9", 169.2, 20.0], ["M9", 169.2, 28.0], ["M9", 169.2, 36.0],
    ["M9", 169.2, 84.0], ["M9", 169.2, 92.0], ["M9", 169.2, 100.0],
    ["M9", 201.2, 52.0], ["M9", 201.2, 60.0], ["M9", 201.2, 68.0],
    ["M9", 201.2, 116.0], ["M9", 201.2, 124.0], ["M9", 201.2, 132.0],
]
sources.VSS = [
    ["M9", 6.0, 20.0], ["M9", 6.0, 28.0], ["M9", 6.0, 36.0],
    ["M9", 6.0, 84.0], ["M9", 6.0, 92.0], ["M9", 6.0, 100.0],
    ["M9", 38.0, 52.0], ["M9", 38.0, 60.0], ["M9", 38.0, 68.0],
    ["M9", 38.0, 116.0], ["M9", 38.0, 124.0], ["M9", 38.0, 132.0],
    ["M9", 70.0, 20.0], ["M9", 70.0, 28.0], ["M9", 70.0, 36.0],
    ["M9", 70.0, 84.0], ["M9", 70.0, 92.0], ["M9", 70.0, 100.0],
    ["M9", 102.0, 52.0], ["M9", 102.0, 60.0], ["M9", 102.0, 68.0],
    ["M9", 102.0, 116.0], ["M9", 102.0, 124.0], ["M9", 102.0, 132.0],
    ["M9", 134.0, 20.0], ["M9", 134.0, 28.0], ["M9", 134.0, 36.0],
    ["M9", 134.0, 84.0], ["M9", 134.0, 92.0], ["M9", 134.0, 100.0],
    ["M9", 166.0, 52.0], ["M9", 166.0, 60.0], ["M9", 166.0, 68.0],
    ["M9", 166.0, 116.0], ["M9", 166.0, 124.0], ["M9", 166.0, 132.0],
    ["M9", 198.0, 20.0], ["M9", 198.0, 28.0], ["M9", 198.0, 36.0],
    ["M9", 198.0, 84.0], ["M9", 198.0, 92.0], ["M9", 198.0, 100.0],
]
