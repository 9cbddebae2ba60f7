# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M5 straps every 5.4 um down to them. From M6 up the grid is a mesh that carries the
# macros' current sideways from the bumps: M6 and M7 at 0.608 um, the widest odd multiple of their minimum width
# that the deck allows, and M8 and M9 at the 2 um maximum of the technology, each VDD and VSS pair 0.4 um apart.
# The strap widths and pitches are derived in the specification, section Power grid.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.096 -pitch 2.16 -offset 0.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6, V7 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# A register file draws about 13 mA through M4 supply pins 0.096 um wide, so M5 straps every 0.648 um cross each
# of its pins ten times per net.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 0.648 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
