# ==============================================================
# pdn.tcl
# Power grid from M1 rails to M9 straps
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 21.60 -offset 3.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 32.00 -offset 6.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 32.00 -offset 6.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the V6 and V8 cut spacing, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The core straps on M5 cross the macros' M4 supply rails and drop vias onto them.
define_pdn_grid -macro -name macros -cells $macros -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The kit's technology gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
