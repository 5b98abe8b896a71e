# Port slacks of the engine's Liberty view, one instance in a wrapper, at one corner

set check_name view_ports
source checks/common.tcl
source checks/port_timing.tcl

set corner [env_or CHECK_CORNER SS]
set mode [env_or CHECK_MODE func]
set top_dir [env_or CHECK_TOP_DIR build/signoff/kvg_top]
set out [env_or CHECK_OUT build/checks/kvg_top/view_ports_${corner}_$mode]
file mkdir $out
file delete $out/ports.txt $out/clocks.txt
set sdc [need_file [env_or CHECK_SDC constraints/kvg_top/$mode.sdc]]
set top_netlist [need_file $top_dir/layout/final.v]
set view [need_file [env_or CHECK_TOP_VIEWS build/kvg_top/views]/kvg_top_[string tolower $corner].lib]

# Wrapper
# The wrapper takes its ports from the routed netlist's module header. A port that the view lacks is only a
# warning at the link, so the pins of the instance are compared with the ports below.
set netlist [read_file $top_netlist]
if {![regexp -indices {module\s+kvg_top\s*\(([^;]*)\);} $netlist header port_list]} {
    fail "no module kvg_top in $top_netlist"
    finish
}
set port_names [lmap name [split [string range $netlist {*}$port_list] ,] {string trim $name}]
set port_declarations {}
foreach line [split [string range $netlist [lindex $header 1]+1 end] "\n"] {
    if {[regexp {^\s*((input|output)\s[^;]*;)} $line -> declaration]} {
        lappend port_declarations $declaration
    } elseif {[string trim $line] ne ""} {
        break
    }
}
if {[llength $port_declarations] != [llength $port_names]} {
    fail "[llength $port_names] ports but [llength $port_declarations] declarations in the header of $top_netlist"
    finish
}
set wrapper [open $out/wrapper.v w]
puts $wrapper "module kvg_view ([join $port_names {, }]);"
foreach declaration $port_declarations {
    puts $wrapper "  $declaration"
}
puts $wrapper "  kvg_top u_view ([join [lmap name $port_names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Views and the wrapper
foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) [env_or TOP_EXTRA_LIBS_$corner ""] $view] {
    read_liberty $lib
}
read_verilog $out/wrapper.v
link_design kvg_view
if {[get_property [get_cells u_view] is_hierarchical]} {
    fail "u_view is linked as a module, not as the view in $view"
    finish
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set pins [lsort [lmap pin [get_pins u_view/*] {get_name $pin}]]
if {$ports ne $pins} {
    set missing [lmap name $ports {expr {$name in $pins ? [continue] : $name}}]
    set extra [lmap name $pins {expr {$name in $ports ? [continue] : $name}}]
    fail "the view lacks [llength $missing] ports of the netlist [lrange $missing 0 9] and has\
        [llength $extra] pins more [lrange $extra 0 9]"
    finish
}

read_port_constraints $sdc $out

# Clock pins
# The arrival at the view's clock pin is the delay of the driving cell of the constraints, which flat timing
# counts into every sink arrival and the view's clock tree paths do not.
set clocks [open $out/clocks.txt w]
puts $clocks "view $view"
foreach clock {clk ring_clk} {
    set pin [get_pins u_view/$clock]
    puts $clocks [concat $clock [lmap property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
        get_property $pin $property
    }]]
}
close $clocks

set count [write_port_slacks $out/ports.txt.new]
file rename -force $out/ports.txt.new $out/ports.txt
puts [format "kvg_top %s view: %d data ports timed on %s" $corner $count $view]
finish
