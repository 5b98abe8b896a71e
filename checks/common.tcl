# Procedures that every check script shares

source flow/lib.tcl

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# A check collects its misses and ends with PASS or FAIL; a missing input ends it at once.
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "$::check_name: FAIL ([llength $::failures] misses)"
        exit 1
    }
    puts "$::check_name: PASS"
    exit 0
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing $path"
        finish
    }
    return $path
}

# The revision that the register file gives u_revision
proc rtl_revision {register_file} {
    set rtl [read_file [need_file $register_file]]
    if {![regexp {kvg_revision\s*#\(\s*\.REVISION\(\s*8'h([0-9a-fA-F]{2})\s*\)\s*\)\s*u_revision} $rtl -> hex]} {
        fail "no REVISION parameter of u_revision in $register_file"
        finish
    }
    return [expr {"0x$hex"}]
}

# Reads a level's routed layout from the sign-off run that CHECK_SLICE_DIR or CHECK_TOP_DIR names, with the
# slice's abstract for the engine, and returns the DEF's path
proc read_level_layout {level} {
    set def [need_file [env_or CHECK_[string toupper [string range $level 4 end]]_DIR build/signoff/$level]/layout/final.def]
    read_lef $::env(KIT_TECH_LEF)
    foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
        read_lef $lef
    }
    if {$level eq "kvg_top"} {
        read_lef [need_file [env_or CHECK_SLICE_VIEWS build/kvg_slice/views]/kvg_slice.lef]
    }
    read_def $def
    return $def
}

# Reads a level's constraints without the line that sources the sign-off's port reference, from a copy in out.
# The caller defines at_mean_arrival in its place.
proc read_sdc_without_port_reference {sdc out} {
    set lines [split [read_file $sdc] "\n"]
    set kept [lsearch -all -inline -not -regexp $lines {^\s*source\s+\S*/signoff/sdc\.tcl\s*$}]
    if {[llength $kept] == [llength $lines]} {
        fail "$sdc does not source the sign-off's port reference"
        finish
    }
    set copy [open $out/constraints.sdc w]
    puts $copy [join $kept "\n"]
    close $copy
    read_sdc $out/constraints.sdc
}

# Clock tree path tables of a Liberty timing model
# {index values} of the first rising table of timing_type in text, with its template looked up in templates,
# which is the whole library where text is one pin's group.
proc liberty_table {text timing_type {templates ""}} {
    if {$templates eq ""} {
        set templates $text
    }
    set pattern {timing_type\s*:\s*TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp [string map [list TYPE $timing_type] $pattern] $text -> template values]} {
        return {}
    }
    set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $templates -> index]} {
        return {}
    }
    list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc look_up {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
