# kvg_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Engine grid
# Rails on M1 and M2 in the rows, M5 and M6 straps in the spine, and an M7 to M9 mesh over the whole engine.
# The mesh pitch of 10.8 um is two M6 strap pitches of the slice, so every M7 strap crosses the slice's
# supply pins on M6. The spine's M6 straps take the same wide pitch, since M6 carries most of the spine's
# horizontal wires and the top draws little current. The M7 pairs stand 5.4 um either side of the middle
# channel's centre line, which stays free for the clock trunk.
set m7_offset [expr {fmod($middle - 5.4 - 0.8, 10.8)}]
define_pdn_grid -name engine -pins {M9}
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Cut pitches: the default V6 and V8 arrays break the via spacing rules of the kit.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Slices
# The M7 straps drop onto each slice's M6 supply pins.
define_pdn_grid -name slices -macro -cells {kvg_slice} -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
