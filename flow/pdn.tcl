# supply connections, the SRAMs' array supply on VDD too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Static drop, fed from the ring at the west and east edges only: a TopMetal2
# strap of width w at pitch p serves a band p high, so it drops
# J p (0.0145 / w) L^2 / 8 over the core's length L = 2.73 mm. An estimate of
# 0.2 W at 1.2 V over 3.3 mm2 gives J = 5e-8 A/um2, and w = 5 um with
# p = 75.6 um gives 10 mV (0.9%). TopMetal1 between TopMetal2 crossings and the
# Metal1 rails between TopMetal1 straps add under 0.1 mV each, which leaves
# most of the 3% to the vias and to the macros' own grids.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
# The ring's sides are 8 um wide and run the core's full length. TopMetal2
# lines wider than 5.0 um that run side by side for more than 50 um need
# 5.0 um between them (kit layout rules, TopMetal2, TM2.bR), so the north and
# south sides on TopMetal2 stand 5.0 um apart, the outer ones 3.24 um inside
# the die. The west and east sides on TopMetal1 stand 2.0 um apart, which its
# rules allow at any width (TM1.b, 1.64 um), the outer ones 6.24 um inside the
# die.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {8.0 8.0} -spacings {2.0 5.0} -core_offsets 6.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run north to south on Metal4. Metal5 straps cross
# them and reach up to the TopMetal1 straps of the core grid. At about 3 mA a
# macro, six pairs of 2 um straps stay well inside Metal5's 2 mA/um.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $srams] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
