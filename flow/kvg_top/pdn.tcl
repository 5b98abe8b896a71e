# kvg_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Engine grid
# Rails on M1 and M2 in the rows, M5 and M6 straps in the spine, and an M7 to M9 mesh over the whole engine.
# The spine's M6 straps stand every 10.8 um, since M6 carries most of the spine's horizontal wires and the top
# draws little current. The M8 and M9 straps stand every 5.4 um: on 10.8 um the smaller die of release 4.0,
# with the same power over fewer bumps, dropped 1.93% against the top's 2.0% share (runs/032).
# Each half of the engine has its own M7 straps, a thirteenth of its column pitch apart, with a VSS and VDD
# pair centred on each slice. The drop check draws a slice's current at the middle of its M6 strips, and on a
# 10.8 um pitch the nearest M7 strap could lie 5.4 um away, which was over half of the drop (runs/009). The
# halves stop short of the middle channel, and one pair stands half a pitch either side of its centre line,
# which stays free for the clock trunk. Without those pairs the grid generator puts a pair of its own on the
# centre line of a channel without straps.
set m7_width 0.544
set m7_spacing 0.512
set m7_half [expr {($m7_width + $m7_spacing) / 2}]
set column_pitch [expr {[lindex $column_xs 1] - [lindex $column_xs 0]}]
set m7_strap_pitch [format %.3f [expr {$column_pitch / 13}]]
set west_centre [expr {[lindex $column_xs 1] + $slice_width / 2}]
set east_centre [expr {[lindex $column_xs 2] + $slice_width / 2}]
set m7_west_pairs [expr {int(floor(($middle - $west_centre) / $m7_strap_pitch))}]
set m7_west_offset [expr {fmod($west_centre - $m7_half, $m7_strap_pitch)}]
set m7_west_count [expr {int(round(($west_centre - $m7_half - $m7_west_offset) / $m7_strap_pitch)) + $m7_west_pairs + 1}]
set m7_east_offset [expr {$east_centre - $m7_half - $m7_west_pairs * $m7_strap_pitch}]
set m7_east_count [expr {int(floor(($die_width - $m7_east_offset - $m7_width) / $m7_strap_pitch)) + 1}]
set m7_middle_offset [expr {$middle - $m7_strap_pitch / 2 - $m7_half}]
define_pdn_grid -name engine -pins {M9}
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
    -offset $m7_west_offset -number_of_straps $m7_west_count -extend_to_boundary
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
    -offset $m7_east_offset -number_of_straps $m7_east_count -extend_to_boundary
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch \
    -offset $m7_middle_offset -number_of_straps 2 -extend_to_boundary
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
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
