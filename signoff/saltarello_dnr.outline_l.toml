# ==============================================================
# saltarello_dnr.outline_l.toml
# Sign-off settings of the L outline alone
# ==============================================================

# --------------------------------------------------------------
# Outline fixed at RTL freeze
# --------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 236.5
max    = 236.6

[[goal]]
figure = "die_height_um"
min    = 160.1
max    = 160.2

# --------------------------------------------------------------
# Supply bumps
# --------------------------------------------------------------

[power]
# Supply bumps sit on 16 um pads, 64 um apart along every second M9 strap of a rail (32 um apart) and
# staggered between those straps. Each pad feeds its strap at three points.
sources.VDD = [
    ["M9", 9.2, 4.0], ["M9", 9.2, 12.0], ["M9", 9.2, 20.0],
    ["M9", 9.2, 68.0], ["M9", 9.2, 76.0], ["M9", 9.2, 84.0],
    ["M9", 9.2, 132.0], ["M9", 9.2, 140.0], ["M9", 9.2, 148.0],
    ["M9", 41.2, 36.0], ["M9", 41.2, 44.0], ["M9", 41.2, 52.0],
    ["M9", 41.2, 100.0], ["M9", 41.2, 108.0], ["M9", 41.2, 116.0],
    ["M9", 73.2, 4.0], ["M9", 73.2, 12.0], ["M9", 73.2, 20.0],
    ["M9", 73.2, 68.0], ["M9", 73.2, 76.0], ["M9", 73.2, 84.0],
    ["M9", 73.2, 132.0], ["M9", 73.2, 140.0], ["M9", 73.2, 148.0],
    ["M9", 105.2, 36.0], ["M9", 105.2, 44.0], ["M9", 105.2, 52.0],
    ["M9", 105.2, 100.0], ["M9", 105.2, 108.0], ["M9", 105.2, 116.0],
    ["M9", 137.2, 4.0], ["M9", 137.2, 12.0], ["M9", 137.2, 20.0],
    ["M9", 137.2, 68.0], ["M9", 137.2, 76.0], ["M9", 137.2, 84.0],
    ["M9", 137.2, 132.0], ["M9", 137.2, 140.0], ["M9", 137.2, 148.0],
    ["M9", 169.2, 36.0], ["M9", 169.2, 44.0], ["M9", 169.2, 52.0],
    ["M9", 201.2, 4.0], ["M9", 201.2, 12.0], ["M9", 201.2, 20.0],
    ["M9", 201.2, 68.0], ["M9", 201.2, 76.0], ["M9", 201.2, 84.0],
    ["M9", 233.2, 36.0], ["M9", 233.2, 44.0], ["M9", 233.2, 52.0],
]
sources.VSS = [
    ["M9", 6.0, 36.0], ["M9", 6.0, 44.0], ["M9", 6.0, 52.0],
    ["M9", 6.0, 100.0], ["M9", 6.0, 108.0], ["M9", 6.0, 116.0],
    ["M9", 38.0, 4.0], ["M9", 38.0, 12.0], ["M9", 38.0, 20.0],
    ["M9", 38.0, 68.0], ["M9", 38.0, 76.0], ["M9", 38.0, 84.0],
    ["M9", 38.0, 132.0], ["M9", 38.0, 140.0], ["M9", 38.0, 148.0],
    ["M9", 70.0, 36.0], ["M9", 70.0, 44.0], ["M9", 70.0, 52.0],
    ["M9", 70.0, 100.0], ["M9", 70.0, 108.0], ["M9", 70.0, 116.0],
    ["M9", 102.0, 4.0], ["M9", 102.0, 12.0], ["M9", 102.0, 20.0],
    ["M9", 102.0, 68.0], ["M9", 102.0, 76.0], ["M9", 102.0, 84.0],
    ["M9", 102.0, 132.0], ["M9", 102.0, 140.0], ["M9", 102.0, 148.0],
    ["M9", 134.0, 36.0], ["M9", 134.0, 44.0], ["M9", 134.0, 52.0],
    ["M9", 134.0, 100.0], ["M9", 134.0, 108.0], ["M9", 134.0, 116.0],
    ["M9", 166.0, 4.0], ["M9", 166.0, 12.0], ["M9", 166.0, 20.0],
    ["M9", 166.0, 68.0], ["M9", 166.0, 76.0], ["M9", 166.0, 84.0],
    ["M9", 198.0, 36.0], ["M9", 198.0, 44.0], ["M9", 198.0, 52.0],
    ["M9", 230.0, 4.0], ["M9", 230.0, 12.0], ["M9", 230.0, 20.0],
    ["M9", 230.0, 68.0], ["M9", 230.0, 76.0], ["M9", 230.0, 84.0],
]
