# Revision bits of the routed engine: each bit's load pins against the synthesized netlist, its tie against the RTL

source checks/common.tcl
set check_name check-revision

# A metal fix names its patched copy of the register file, the same copy that check-spares reads.
set register_file [env_or CHECK_REVISION_RTL [env_or CHECK_SPARES_RTL rtl/reg_file.sv]]
set value [rtl_revision $register_file]
set synth [need_file [env_or CHECK_TOP_SYNTH build/kvg_top/synth.v]]

# Synthesized top module
set text [read_file $synth]
set start [string first "\nmodule kvg_top(" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
    fail "no module kvg_top in $synth"
    finish
}
set body [string range $text [string first ";" $text $start]+1 $end]
while {[set open [string first "/*" $body]] >= 0} {
    set close [string first "*/" $body $open]
    if {$close < 0} {
        fail "unterminated comment in kvg_top of $synth"
        finish
    }
    set body [string replace $body $open [expr {$close + 1}] " "]
}
regsub -all {//[^\n]*} $body "" body

# Every pin's net by instance, and every net's pins, a bus pin bit by bit where a concatenation names its bits.
# A bit that can't be told from a concatenation is kept as pin[?], and a trace that reaches one fails.
set ports [dict create]
set buses {}
set instance_pins [dict create]
set net_pins [dict create]
set name {(?:\\\S+|[A-Za-z_][\w$]*)}
foreach statement [lrange [split $body ";"] 0 end-1] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(.*)$} $statement -> kind range names]} {
        foreach declared [split $names ","] {
            set declared [string trim $declared]
            if {$kind ne "wire"} {
                dict set ports $declared $kind
            }
            if {$range ne ""} {
                lappend buses $declared
            }
        }
        continue
    }
    if {![regexp "^($name)\\s+($name)\\s*\\((.*)\\)\$" $statement -> cell instance connections]} {
        fail "cannot read a statement of kvg_top in $synth: [string range $statement 0 80]"
        finish
    }
    set instance [string trimleft $instance \\]
    set pin_pattern {\.([A-Za-z_][\w$]*)\s*\(([^()]*)\)}
    if {[string trim [regsub -all $pin_pattern $connections ""] ", \n\t"] ne ""} {
        fail "cannot read the connections of $instance in $synth"
        finish
    }
    foreach {- pin expression} [regexp -all -inline $pin_pattern $connections] {
        set expression [string trim $expression]
        if {[regexp {^\{(.*)\}$} $expression -> inner]} {
            set elements [lmap element [split $inner ","] {string trim $element}]
        } else {
            set elements [list $expression]
        }
        set single 1
        foreach element $elements {
            if {[regexp {\[\s*\d+\s*:\s*\d+\s*\]$} $element] || $element in $buses
                    || ([regexp {^(\d+)'} $element -> size] && $size != 1)} {
                set single 0
            }
        }
        set position [llength $elements]
        foreach element $elements {
            incr position -1
            if {$element eq "" || [regexp {^\d+'} $element]} continue
            set net [string trim [regsub -all {\s+} [string trimleft $element \\] ""]]
            set label $pin
            if {[llength $elements] > 1} {
                set label [expr {$single ? "$pin\[$position\]" : "$pin\[?\]"}]
            }
            dict lappend instance_pins $instance [list $label $net $cell]
            dict lappend net_pins $net [list $instance $label $cell]
        }
    }
}

# Buffers, which the traces pass through
proc buffer_master {master} {
    if {$master eq "NULL" || ![regexp {^(BUF|HB)} [$master getName]]} {
        return 0
    }
    set directions [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getIoType
    }]
    expr {[lsort $directions] eq {INPUT OUTPUT}}
}

# Pins on a net as {name direction outputs}, where outputs holds {net driver} of each output of a buffer whose
# input the pin is
proc synth_pins {net} {
    set pins {}
    set port [regsub {\[\d+\]$} $net ""]
    if {[dict exists $::ports $port]} {
        lappend pins [list "port $net" [expr {[dict get $::ports $port] eq "output" ? "INPUT" : "OUTPUT"}] {}]
    }
    if {![dict exists $::net_pins $net]} {
        return $pins
    }
    foreach entry [dict get $::net_pins $net] {
        lassign $entry instance pin cell
        set master [[ord::get_db] findMaster $cell]
        set mterm [expr {$master eq "NULL" ? "NULL" : [$master findMTerm $pin]}]
        if {$mterm eq "NULL"} {
            lappend pins [list $instance/$pin UNKNOWN {}]
            continue
        }
        set outputs {}
        if {[buffer_master $master]} {
            foreach other [dict get $::instance_pins $instance] {
                lassign $other other_pin other_net
                if {[[$master findMTerm $other_pin] getIoType] eq "OUTPUT"} {
                    lappend outputs [list $other_net $instance/$other_pin]
                }
            }
        }
        lappend pins [list $instance/$pin [$mterm getIoType] $outputs]
    }
    return $pins
}

proc layout_name {object} {
    string map {\\ ""} [$object getName]
}

proc layout_pins {name} {
    set net [[ord::get_db_block] findNet $name]
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins [list "port [layout_name $bterm]" [expr {[$bterm getIoType] eq "OUTPUT" ? "INPUT" : "OUTPUT"}] {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set outputs {}
        if {[buffer_master [$inst getMaster]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs [list [[$other getNet] getName] \
                        "[layout_name $inst]/[[$other getMTerm] getName]"]
                }
            }
        }
        lappend pins [list "[layout_name $inst]/[[$iterm getMTerm] getName]" [[$iterm getMTerm] getIoType] $outputs]
    }
    return $pins
}

# Load pins that a net reaches through buffers, and the buffers on the way, in synthesis or the layout
proc trace_loads {bit net driver pins_of where} {
    set loads {}
    set buffers {}
    set nets [list $net]
    set drivers [list $driver]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set drivers [lassign $drivers driver]
        if {$net in $seen} continue
        lappend seen $net
        foreach entry [{*}$pins_of $net] {
            lassign $entry pin direction outputs
            if {$pin eq $driver} continue
            if {$direction eq "UNKNOWN"} {
                fail "revision bit $bit: no cell view of $pin in $where"
            } elseif {$direction ne "INPUT"} {
                fail "revision bit $bit: $pin also drives [string map {\\ ""} $net] in $where"
            } elseif {[llength $outputs]} {
                lappend buffers [string range $pin 0 [string last / $pin]-1]
                foreach output $outputs {
                    lappend nets [lindex $output 0]
                    lappend drivers [lindex $output 1]
                }
            } else {
                lappend loads $pin
            }
        }
    }
    list [lsort -unique $loads] $buffers
}

# Where a pin that the bit should load sits in the layout
proc pin_place {pin} {
    if {[string match "port *" $pin]} {
        return "is no load of the routed bit"
    }
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        return "has no instance in the layout"
    }
    set iterm [iterm_of $inst [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "is open in the layout"
    }
    set net [$iterm getNet]
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers "[layout_name [$other getInst]]/[[$other getMTerm] getName] ([[[$other getInst] getMaster] getName])"
        }
    }
    if {![llength $drivers]} {
        set drivers [list "no cell"]
    }
    return "sits on [layout_name $net], driven by [join $drivers {, }]"
}

# Routed engine
read_level_layout kvg_top
set block [ord::get_db_block]

set drawn 0
set counted 0
for {set bit 0} {$bit < 8} {incr bit} {
    set cell "u_reg_file.u_revision.g_bit\[$bit\].u_cell"
    set bit_pins [expr {[dict exists $instance_pins $cell] ? [dict get $instance_pins $cell] : {}}]
    if {[llength $bit_pins] != 1 || ![string match kvg_rev_bit* [lindex $bit_pins 0 2]]} {
        fail "revision bit $bit: no revision cell $cell with one output in $synth"
        continue
    }
    set expected [lindex [trace_loads $bit [lindex $bit_pins 0 1] $cell/[lindex $bit_pins 0 0] synth_pins \
        "the synthesized netlist"] 0]

    # The pair's tie that carries the bit
    set ties {}
    foreach kind {hi lo} pin {H L} pattern {TIEHI* TIELO*} {
        set inst [$block findInst revision_${kind}_$bit]
        if {$inst eq "NULL" || ![string match $pattern [[$inst getMaster] getName]]} {
            fail "revision bit $bit: no [string range $pattern 0 end-1] cell revision_${kind}_$bit"
            continue
        }
        set iterm [iterm_of $inst $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend ties [list $kind "revision_${kind}_$bit/$pin" [$net getName]]
        }
    }
    set loads {}
    set buffers {}
    foreach tie $ties {
        lassign $tie kind driver net
        lassign [trace_loads $bit $net $driver layout_pins "the layout"] net_loads net_buffers
        lappend loads {*}$net_loads
        lappend buffers {*}$net_buffers
    }
    set loads [lsort -unique $loads]
    set rtl_level [expr {($value >> $bit) & 1}]
    if {[llength $ties] == 1} {
        set level [expr {$kind eq "hi"}]
        set drawn [expr {$drawn | ($level << $bit)}]
        if {$level != $rtl_level} {
            fail "revision bit $bit is driven by revision_${kind}_$bit, the RTL gives $rtl_level"
        }
        set source "[string map {\\ ""} $net] on revision_${kind}_$bit"
    } else {
        fail "revision bit $bit: [llength $ties] ties of its pair drive a net"
        set source "[llength $ties] ties"
    }

    # Loads against synthesis
    set missing {}
    foreach pin $expected {
        if {$pin ni $loads} {
            lappend missing $pin
            fail "revision bit $bit: $pin loads the bit in synthesis and [pin_place $pin]"
        }
    }
    set extra {}
    foreach pin $loads {
        if {$pin ni $expected} {
            lappend extra $pin
            fail "revision bit $bit: $pin loads the bit in the layout and not in synthesis"
        }
    }
    foreach pin $expected {
        if {[string match {*\[\?\]} $pin]} {
            fail "revision bit $bit: the synthesized netlist does not tell which bit of $pin it loads"
        }
    }
    if {![llength $expected]} {
        fail "revision bit $bit has no load in synthesis"
    }
    incr counted [llength $expected]
    set through [expr {[llength $buffers] ? " through [join $buffers {, }]" : ""}]
    puts [format "kvg_top revision bit %d: %s (RTL %d), %d of %d synthesized loads%s, %d others: %s" $bit $source \
        $rtl_level [expr {[llength $expected] - [llength $missing]}] [llength $expected] $through [llength $extra] \
        [join $expected " "]]
}
puts [format "kvg_top revision: 0x%02x drawn, 0x%02x in %s, %d load pins in synthesis" $drawn $value $register_file \
    $counted]
finish
