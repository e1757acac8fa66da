# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the M5 and M6 straps serve the top's own region, and stop at
# the slices, whose abstracts block M1 to M6. M7, M8 and M9 run over
# everything, M8 and M9 as power-only meshes under the bump rows.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 9.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 9.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The V6 cuts that pdngen draws by default stand closer than the rule
# allows (V6 spacing), so they are spread out.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# The default V8 array breaks the cut spacing, so it is spread out too.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells xfb_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# Staging macros: their M4 supply bars meet the M5 straps
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid staging -layers {M4 M5}
