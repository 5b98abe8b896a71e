# Slack of every endpoint of a routed slice in the flow's own timing session, for make extraction-gap

source checks/common.tcl

set check_name extraction_gap
set slice_dir [env_or GAP_SLICE_DIR build/kvg_slice]
set out [env_or GAP_OUT build/checks/kvg_slice/extraction_gap]
file mkdir $out
set start_db [need_file $slice_dir/final.odb]
set sdc constraints/kvg_slice/func.sdc

# Port reference
# GAP_REFERENCE names the register clock pin that the port budgets count from, in place of the one nearest the
# mean arrival, which the sign-off's port reference script picks anew in each session. That script also
# propagates the clocks, so this does it in its place.
set reference [env_or GAP_REFERENCE ""]
proc read_constraints {} {
    if {$::reference eq ""} {
        read_sdc $::sdc
    } else {
        read_sdc_without_port_reference $::sdc $::out
    }
}
proc at_mean_arrival {clock} {
    set_propagated_clock [all_clocks]
    list -clock $clock -reference_pin [get_pins $::reference]
}

# Session
# Both corners load as the flow's late stages load them. GAP_CORNERS=FF or SS loads one corner the same way, to
# see what the other corner does to the one that is timed. GAP_SDC_ONCE=1 leaves out the first reading of the
# constraints, before the parasitics.
set corners [env_or GAP_CORNERS {SS FF}]
set sdc_once [env_or GAP_SDC_ONCE 0]
set clock_tree_built 1
set ::env(BLOCK_DIR) $out
if {$corners eq {SS FF} && !$sdc_once && $reference eq ""} {
    source flow/kvg_slice/corners.tcl
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $start_db
    source $::env(KIT_RC)
    if {!$sdc_once} {
        read_constraints
        unset_case_analysis [get_ports scan_en]
    }
}

# Cut resistances
# GAP_CUTS gives ohms by cut layer ("V1 17.2 V2 17.2 ..."), set before the session extracts the layout anew.
# The kit's RC script has already set V1 to V8 once the Liberty files gave the resistance unit.
set tech [ord::get_db_tech]
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        lappend cuts [format "%s %.1f" [$layer getName] [$layer getResistance]]
    }
}
puts "$check_name: cut resistances before extraction, ohms: [join $cuts {, }]"
set spef [env_or GAP_SPEF $slice_dir/final.spef]
set new_cuts [env_or GAP_CUTS ""]
if {$new_cuts ne ""} {
    dict for {name ohms} $new_cuts {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            fail "no cut layer $name"
            finish
        }
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    set spef $out/extracted.spef
    write_spef $spef
}
need_file $spef

# Parasitics and constraints, in the order of flow/final.tcl
# GAP_SPEF_BY_CORNER=1 reads the file for each corner by name, and GAP_SPEF_LAST=1 reads it again after the
# constraints. GAP_SCAN_EN_HELD=1 keeps scan_en at 0, as the sign-off's functional mode does.
proc read_parasitics {} {
    if {[env_or GAP_SPEF_BY_CORNER 0]} {
        foreach corner $::corners {
            read_spef -corner $corner $::spef
        }
    } else {
        read_spef $::spef
    }
}
read_parasitics
read_constraints
if {![env_or GAP_SCAN_EN_HELD 0]} {
    unset_case_analysis [get_ports scan_en]
}
if {[env_or GAP_SPEF_LAST 0]} {
    read_parasitics
}

# Slacks
# The worst path of every endpoint at each corner, in ns as the sign-off writes them
set_cmd_units -time ns
set dump [open $out/slacks.tsv w]
puts $dump [join [list session $corners [file normalize $spef] [file normalize $start_db]] \t]
foreach clock [all_clocks] {
    puts $dump [join [list clock [get_name $clock] [get_property $clock is_propagated]] \t]
}
foreach cell [get_cells *] {
    set view [$cell liberty_cell]
    if {$view ne "NULL"} {
        puts $dump [join [list instance [get_full_name $cell] [$view name]] \t]
    }
}
set ends 0
foreach corner $corners {
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 10000000 \
                -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set role [expr {[get_property $pin is_port] ? "output $check" : $check}]
            puts $dump [join [list slack $corner $delay $role [format %.6f [get_property $path slack]] [get_full_name $pin] \
                [get_full_name [get_property $path startpoint]]] \t]
            incr ends
        }
    }
}
close $dump
puts "$check_name: $ends endpoint slacks at $corners on [file tail $spef], in $out/slacks.tsv"
