# Metal-only ECO of either level: a change list applied to a routed block by rewiring its cells and spares

# The level's corner setup (METAL_ECO_CORNERS) gives the routing layers.
set start_db $::env(METAL_ECO_START)
set clock_tree_built 1
source $::env(METAL_ECO_CORNERS)
lassign [split $routing_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set changes [open $reports/metal_eco_changes.txt w]

# Start cells
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc open_inputs {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}
set start_open_inputs [open_inputs]

# Lookups
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $name"
    }
    return $inst
}

proc pin_named {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin on [$inst getName]"
    }
    return $iterm
}

# A load named INSTANCE/PIN, the instance name holding the last slash
proc load_named {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
        error "metal_eco: $name is not INSTANCE/PIN"
    }
    pin_named [inst_named $inst] $pin
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $name"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_tie {iterm} {
    expr {$iterm ne "NULL" && [string match TIE* [[[$iterm getInst] getMaster] getName]]}
}

# Connections
# Every net that a pin leaves or joins loses its wires later and is routed again. The clock tree's nets, the
# spares and the revision cells are dont_touch in the routed database, so each edit lifts that for its one
# connection and puts it back.
set touched {}

proc pin_text {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc untouched {objects script} {
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}

proc move_pin {iterm net} {
    global touched changes
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        untouched [list $inst $old] {$iterm disconnect}
        lappend touched $old
    }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    if {$net eq "NULL"} {
        puts $changes "pin [pin_text $iterm] from $from to open"
        return
    }
    untouched [list $inst $net] {$iterm connect $net}
    lappend touched $net
    puts $changes "pin [pin_text $iterm] from $from to [$net getName]"
}

# Revision cells
# Each revision bit is a tie-high and a tie-low cell side by side, named by the bit, and exactly one of them
# drives the bit's net. Moving the bit hands that net to the other cell.
set revision_cell_names {revision_hi_%d revision_lo_%d}

proc set_revision_bit {bit value} {
    global revision_cell_names changes touched
    if {$value ni {0 1}} {
        error "metal_eco: revision bit $bit value $value is neither 0 nor 1"
    }
    set cells [lmap name $revision_cell_names {inst_named [format $name $bit]}]
    set outputs [lmap cell $cells {pin_named $cell [expr {$cell eq [lindex $cells 0] ? "H" : "L"}]}]
    set driving [lmap output $outputs {expr {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1}}]
    if {[lsort -unique $driving] ne {0 1}} {
        error "metal_eco: revision bit $bit is driven by [tcl::mathop::+ {*}$driving] of its two tie cells"
    }
    set from [lsearch $driving 1]
    set to [expr {$value ? 0 : 1}]
    if {$from == $to} {
        error "metal_eco: revision bit $bit is $value already"
    }
    set net [[lindex $outputs $from] getNet]
    set idle [[lindex $outputs $to] getNet]
    move_pin [lindex $outputs $from] NULL
    if {$idle ne "NULL"} {
        move_pin [lindex $outputs $to] NULL
        set touched [lsearch -all -inline -not -exact $touched $idle]
        $idle setDoNotTouch 0
        odb::dbNet_destroy $idle
    }
    move_pin [lindex $outputs $to] $net
    puts $changes "revision bit $bit now $value on [$net getName]"
}

# Spare buffer
# The spare's input leaves its tie for the net, and the listed loads move to a new net that the spare drives,
# named after the spare.
proc buffer_loads {spare net_name loads} {
    global changes
    set inst [inst_named $spare]
    set input [pin_named $inst A]
    set output [pin_named $inst Y]
    if {![is_tie [driver_of [$input getNet]]]} {
        error "metal_eco: $spare/A is not on a tie, so $spare is no free spare"
    }
    if {[$output getNet] ne "NULL"} {
        error "metal_eco: $spare/Y drives [[$output getNet] getName] already"
    }
    set net [net_named $net_name]
    set buffered [new_net ${spare}_y]
    move_pin $input $net
    move_pin $output $buffered
    foreach load $loads {
        set iterm [load_named $load]
        if {[$iterm getNet] ne $net} {
            error "metal_eco: $load is no load of $net_name"
        }
        move_pin $iterm $buffered
    }
    puts $changes "buffer $spare on $net_name for [llength $loads] loads"
}

# New net on a spare's output
# The open output drives a new net, named after the spare and its pin (spare_r5c4_nor2_y), which later lines
# can name.
proc drive_output {spare pin} {
    global changes
    set output [pin_named [inst_named $spare] $pin]
    if {![$output isOutputSignal]} {
        error "metal_eco: $spare/$pin is no output"
    }
    if {[$output getNet] ne "NULL"} {
        error "metal_eco: $spare/$pin drives [[$output getNet] getName] already"
    }
    move_pin $output [new_net ${spare}_[string tolower $pin]]
    puts $changes "drive ${spare}_[string tolower $pin] from $spare/$pin"
}

# Scan stitch
# A spare flop enters chain N between the flop AFTER and the next element: its SI takes the link that fed the
# next SI, its QN feeds that SI, and SE joins the scan enable of AFTER. The kit's scan flop has QN alone, so
# every bit past the spare is inverted once more. A link may hold buffers, hold cells and inverters, which
# repair puts on the slice's chains.
proc link_cell {iterm} {
    expr {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]}
}

# The SI pin that the net reaches through link cells, end at a scan output port, or "" if neither
proc next_scan_input {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return end
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[link_cell $iterm]} {
            set next [next_scan_input [[pin_named [$iterm getInst] Y] getNet]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

proc chain_pin_after {flop} {
    set next [next_scan_input [[pin_named $flop QN] getNet]]
    if {$next eq "end"} {
        error "metal_eco: [$flop getName] ends its chain; a spare never goes after a chain's last flop"
    }
    if {$next eq ""} {
        error "metal_eco: no scan input follows [$flop getName]"
    }
    return $next
}

proc stitch_spare {spare chain after} {
    global changes stitched
    set flop [inst_named $spare]
    set previous [inst_named $after]
    set walked 0
    set found 0
    set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "metal_eco: no scan chain $chain"
    }
    for {set si [next_scan_input [$port getNet]]} {$si ne "end"} \
            {set si [next_scan_input [[pin_named [$si getInst] QN] getNet]]} {
        if {$si eq "" || [incr walked] > 20000} {
            error "metal_eco: scan chain $chain is broken after $walked flops"
        }
        if {[$si getInst] eq $previous} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "metal_eco: $after is not on scan chain $chain"
    }
    foreach pin {SI SE} {
        if {![is_tie [driver_of [[pin_named $flop $pin] getNet]]]} {
            error "metal_eco: $spare/$pin is not on a tie, so $spare is no free spare"
        }
    }
    set next_si [chain_pin_after $previous]
    set link [$next_si getNet]
    set out [new_net ${spare}_qn]
    move_pin [pin_named $flop SI] $link
    move_pin [pin_named $flop SE] [[pin_named $previous SE] getNet]
    move_pin [pin_named $flop QN] $out
    move_pin $next_si $out
    lappend stitched $flop
    puts $changes "scan $spare on chain $chain after $after, before [pin_text $next_si]"
}

# Change list
set stitched {}
global_route -start_incremental
set source [open $::env(METAL_ECO_CHANGES)]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {![llength $words]} continue
    set arguments [lrange $words 1 end]
    set count [llength $arguments]
    switch -- [lindex $words 0] {
        connect {
            if {$count != 3} { error "metal_eco: line $line_number: connect INSTANCE PIN NET" }
            move_pin [pin_named [inst_named [lindex $arguments 0]] [lindex $arguments 1]] [net_named [lindex $arguments 2]]
        }
        disconnect {
            if {$count != 2} { error "metal_eco: line $line_number: disconnect INSTANCE PIN" }
            move_pin [pin_named [inst_named [lindex $arguments 0]] [lindex $arguments 1]] NULL
        }
        untie {
            if {$count != 3} { error "metal_eco: line $line_number: untie INSTANCE PIN NET" }
            set iterm [pin_named [inst_named [lindex $arguments 0]] [lindex $arguments 1]]
            if {![is_tie [driver_of [$iterm getNet]]]} {
                error "metal_eco: line $line_number: [pin_text $iterm] is not on a tie"
            }
            move_pin $iterm [net_named [lindex $arguments 2]]
        }
        revision {
            if {$count != 2} { error "metal_eco: line $line_number: revision BIT VALUE" }
            set_revision_bit {*}$arguments
        }
        drive {
            if {$count != 2} { error "metal_eco: line $line_number: drive SPARE PIN" }
            drive_output {*}$arguments
        }
        buffer {
            if {$count < 3} { error "metal_eco: line $line_number: buffer SPARE NET LOAD..." }
            buffer_loads [lindex $arguments 0] [lindex $arguments 1] [lrange $arguments 2 end]
        }
        scan {
            if {$count != 3} { error "metal_eco: line $line_number: scan SPARE CHAIN AFTER" }
            stitch_spare {*}$arguments
        }
        default {
            error "metal_eco: line $line_number: unknown change [lindex $words 0]"
        }
    }
}
close $source

# A stitched spare must shift, so its clock must have left the tie.
foreach flop $stitched {
    if {[is_tie [driver_of [[pin_named $flop CLK] getNet]]]} {
        error "metal_eco: [$flop getName] is on a scan chain with its clock still tied"
    }
}

# Routing
# Only the touched nets lose their wires. A tie net that lost a spare input is among them, since its old
# branch would otherwise stay as a stub.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $reports/metal_eco_route_drc.rpt \
    -verbose 1
set nets_file [open $reports/metal_eco_nets.txt w]
puts $nets_file [join [lsort $rerouted] "\n"]
close $nets_file
puts "metal_eco: [llength $rerouted] nets routed again"

# Checks
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "metal_eco: cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal_eco: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed,\
        [llength $moved] changed: [lrange $moved 0 9]"
}
set open_now [open_inputs]
if {$open_now > $start_open_inputs} {
    error "metal_eco: [expr {$open_now - $start_open_inputs}] cell inputs left open"
}
puts "metal_eco: [dict size $start_cells] cells, none added, removed, moved or resized"

drt::check_drc -output_file $reports/metal_eco_drc.rpt
if {[file size $reports/metal_eco_drc.rpt] > 0} {
    error "metal_eco: routing breaks design rules, see $reports/metal_eco_drc.rpt"
}
fail_on_antennas $reports/metal_eco_antenna.txt
check_placement -verbose
close $changes

save_stage $block_dir $::env(METAL_ECO_STAGE)
