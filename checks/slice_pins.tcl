# Arrival and slew of clk at each slice's clock pin, with the top timed on the slice's views, at one corner

set check_name slice_pins
source checks/common.tcl

set corner [env_or CHECK_CORNER SS]
set mode [env_or CHECK_MODE func]
set top_dir [env_or CHECK_TOP_DIR build/signoff/kvg_top]
set out [env_or CHECK_OUT build/checks/kvg_top/slice_pins_${corner}_$mode]
file mkdir $out
file delete $out/slice_pins.txt
set sdc [need_file [env_or CHECK_SDC constraints/kvg_top/$mode.sdc]]
set top_netlist [need_file $top_dir/layout/final.v]
set top_spef [need_file $top_dir/parasitics/$corner.spef]
set view [need_file [env_or CHECK_SLICE_VIEWS build/kvg_slice/views]/kvg_slice_[string tolower $corner].lib]

# Views, the top's netlist and parasitics
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) [env_or TOP_EXTRA_LIBS_$corner ""] $view] {
    read_liberty $lib
}
read_verilog $top_netlist
link_design kvg_top
read_spef $top_spef
set ::clock_tree_built 1
read_sdc $sdc

set slices [lsort [lmap cell [get_cells -filter "ref_name == kvg_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] slices, not 8: $slices"
    finish
}

# The top's own timing sees the slice's pin as the view's pin load at the end of the top's wire. Flat timing
# gives a slice's clock pin the arrival and slew of the buffer behind it, after the slice's own input wire.
set table [open $out/slice_pins.txt w]
puts $table "view $view"
foreach slice $slices {
    set pin [get_pins $slice/clk]
    if {[get_property [get_cells $slice] is_hierarchical]} {
        fail "$slice is linked as a module, not as the view in $view"
        continue
    }
    set values [lmap property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
        get_property $pin $property
    }]
    puts $table "$slice $values"
    puts [format "kvg_top %s pin %s/clk: arrival %.1f early, %.1f late, slew %.1f to %.1f ps" $corner $slice {*}$values]
}
close $table
finish
