# Pins of a level: from the committed pin map, or by rule with the pin placer
#
# The floorplan stage states its pin rules, then calls place_level_pins. With PIN_MAP naming a map, every signal
# port goes to its row's rectangle, and a port without a row or a row without a port stops the stage. The pins
# keep the placer's states (fixed where the rules give a point, placed elsewhere), so that a layout rebuilt
# from its own map comes out equal. With PIN_MAP=rule the pin placer places them. Either way every pin is then
# checked against the rules.
#
# A map row is name,edge,layer,x,y,width,height: centre and size of the pin's one rectangle in microns.

set ::pin_rules [dict create layers {} regions {} excludes {} fixed {} min_tracks 2 sizes {}]

# Edges that take pins and their layers, as {edge {layer ...} ...}
proc pin_rule_layers {layers} {
    dict set ::pin_rules layers $layers
}

# Least distance between two pins of one layer on one edge, in that layer's tracks
proc pin_rule_min_tracks {tracks} {
    dict set ::pin_rules min_tracks $tracks
}

# Size of every pin on layer but a fixed one, along its edge and into the die, in microns
proc pin_rule_size {layer along depth} {
    dict set ::pin_rules sizes $layer [list $along $depth]
}

# The ports in names place their centres within low to high microns along edge
proc pin_rule_region {edge low high names} {
    dict lappend ::pin_rules regions [list $edge $low $high $names]
    if {[pins_by_rule]} {
        set_io_pin_constraint -region $edge:$low-$high -pin_names $names
    }
}

# No pin centre lies within low to high microns along edge
proc pin_rule_exclude {edge low high} {
    dict lappend ::pin_rules excludes [list $edge $low $high]
}

# One port placed at a given centre and size
proc pin_rule_fixed {name layer x y width height} {
    dict set ::pin_rules fixed $name [list $layer $x $y $width $height]
    if {[pins_by_rule]} {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
}

proc pins_by_rule {} {
    if {![info exists ::env(PIN_MAP)] || $::env(PIN_MAP) eq ""} {
        error "pins: PIN_MAP is not set; name a pin map, or 'rule' for the pin placer"
    }
    expr {$::env(PIN_MAP) eq "rule"}
}

proc signal_bterms {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

# Rows of a pin map as a dict of name -> {edge layer x y width height}
proc read_pin_map {path} {
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    set rows [dict create]
    set header ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            if {$header ne {name edge layer x y width height}} {
                error "pins: $path:$number: header '$line' is not name,edge,layer,x,y,width,height"
            }
            continue
        }
        if {[llength $fields] != 7} {
            error "pins: $path:$number: unread row '$line'"
        }
        lassign $fields name edge layer x y width height
        if {$edge ni {bottom top left right}} {
            error "pins: $path:$number: unknown edge '$edge'"
        }
        foreach value [list $x $y $width $height] {
            if {![string is double -strict $value]} {
                error "pins: $path:$number: '$value' is no number"
            }
        }
        if {[dict exists $rows $name]} {
            error "pins: $path:$number: $name has a second row"
        }
        dict set rows $name [list $edge $layer $x $y $width $height]
    }
    if {$header eq ""} {
        error "pins: $path has no header"
    }
    return $rows
}

# A centre and size in microns as a rectangle in database units. Centres lie on half units.
proc pin_rect_dbu {x y width height} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set rect {}
    foreach {centre size} [list $x $width $y $height] {
        set twice [expr {round(2.0 * $centre * $units)}]
        set length [expr {round($size * $units)}]
        if {abs($twice - 2.0 * $centre * $units) > 1e-6 || abs($length - $size * $units) > 1e-6
                || ($twice - $length) % 2 != 0} {
            error "pins: centre $centre and size $size um are off the database grid"
        }
        lappend rect [expr {($twice - $length) / 2}] [expr {($twice + $length) / 2}]
    }
    lassign $rect x1 x2 y1 y2
    list $x1 $y1 $x2 $y2
}

# Edges of the die that a rectangle in database units touches
proc pin_edges_of {rect} {
    set die [[ord::get_db_block] getDieArea]
    lassign $rect x1 y1 x2 y2
    set edges {}
    if {$y1 == [$die yMin]} { lappend edges bottom }
    if {$y2 == [$die yMax]} { lappend edges top }
    if {$x1 == [$die xMin]} { lappend edges left }
    if {$x2 == [$die xMax]} { lappend edges right }
    return $edges
}

# Places every signal port from the map in path
proc place_pins_from_map {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set rows [read_pin_map $path]
    set missing {}
    set placed 0
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        if {![dict exists $rows $name]} {
            lappend missing $name
            continue
        }
        if {[llength [$bterm getBPins]]} {
            error "pins: port $name already has a pin"
        }
        lassign [dict get $rows $name] edge layer_name x y width height
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || $layer eq ""} {
            error "pins: $name is on layer $layer_name, which the technology lacks"
        }
        set rect [pin_rect_dbu $x $y $width $height]
        set touched [pin_edges_of $rect]
        if {$touched ne [list $edge]} {
            error "pins: $name: the map's edge $edge is not the edge that its rectangle touches ($touched)"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        if {[dict exists $::pin_rules fixed $name]} {
            $bpin setPlacementStatus FIRM
        } else {
            $bpin setPlacementStatus PLACED
        }
        dict unset rows $name
        incr placed
    }
    set failed 0
    if {[llength $missing]} {
        puts "FAIL: pins: [llength $missing] ports of the netlist have no row in $path: [lrange $missing 0 19]"
        set failed 1
    }
    if {[dict size $rows]} {
        puts "FAIL: pins: [dict size $rows] rows of $path name no port of the netlist: [lrange [dict keys $rows] 0 19]"
        set failed 1
    }
    if {$failed} {
        error "pins: the map $path does not match the netlist's ports"
    }
    puts "pins: $placed pins placed from $path"
}

# Places the level's pins from PIN_MAP, or with placer_command when PIN_MAP is 'rule', then checks them
proc place_level_pins {placer_command} {
    if {[pins_by_rule]} {
        {*}$placer_command
        puts "pins: [llength [signal_bterms]] pins placed by rule"
    } else {
        place_pins_from_map $::env(PIN_MAP)
    }
    check_pins_against_rules
}

# Track positions of a layer across the given direction (x for pins on the bottom and top edges)
proc pin_track_positions {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} {
        error "pins: layer [$layer getName] has no tracks"
    }
    if {$axis eq "x"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set found [dict create]
    foreach position $positions {
        dict set found $position 1
    }
    list $found [expr {[lindex $positions 1] - [lindex $positions 0]}]
}

# Every signal pin against the rules: one rectangle inside the die on an edge that takes pins, on a layer of
# that edge, its centre on a track of its layer, within its region and outside every closed stretch, at least
# min_tracks tracks from the next pin of its layer on its edge; a fixed pin exactly at its place.
proc check_pins_against_rules {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set edge_layers [dict get $::pin_rules layers]
    set min_tracks [dict get $::pin_rules min_tracks]
    set region_of [dict create]
    foreach region [dict get $::pin_rules regions] {
        lassign $region edge low high names
        foreach name $names {
            dict set region_of $name [list $edge $low $high]
        }
    }
    set faults {}
    set along_edge [dict create]
    set tracks [dict create]
    set count 0
    set by_region 0
    foreach bterm [signal_bterms] {
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes $box
            }
        }
        if {[llength $boxes] != 1} {
            lappend faults "$name has [llength $boxes] pin shapes, not one"
            continue
        }
        incr count
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            lappend faults "$name reaches outside the die"
            continue
        }
        set edge ""
        if {$y1 == [$die yMin]} { set edge bottom }
        if {$y2 == [$die yMax]} { set edge top }
        if {$x1 == [$die xMin]} { set edge left }
        if {$x2 == [$die xMax]} { set edge right }
        if {$edge eq "" || ![dict exists $edge_layers $edge]} {
            lappend faults "$name lies on no edge that takes pins"
            continue
        }
        if {$layer_name ni [dict get $edge_layers $edge]} {
            lappend faults "$name is on $layer_name, which the $edge edge does not take"
            continue
        }
        # Position along the edge, in database units times two
        if {$edge in {bottom top}} {
            set axis x
            set twice [expr {$x1 + $x2}]
            set size [expr {$x2 - $x1}]
            set depth [expr {$y2 - $y1}]
        } else {
            set axis y
            set twice [expr {$y1 + $y2}]
            set size [expr {$y2 - $y1}]
            set depth [expr {$x2 - $x1}]
        }
        if {![dict exists $::pin_rules fixed $name]} {
            if {![dict exists $::pin_rules sizes $layer_name]} {
                lappend faults "$name is on $layer_name, which has no pin size in the rules"
            } else {
                lassign [dict get $::pin_rules sizes $layer_name] rule_size rule_depth
                if {$size != round($rule_size * $units) || $depth != round($rule_depth * $units)} {
                    lappend faults [format "%s: %.3f x %.3f um is not the pin size of %s, %s x %s um" $name \
                        [expr {double($size) / $units}] [expr {double($depth) / $units}] $layer_name $rule_size $rule_depth]
                }
            }
        }
        if {![dict exists $tracks $layer_name,$axis]} {
            dict set tracks $layer_name,$axis [pin_track_positions $layer $axis]
        }
        lassign [dict get $tracks $layer_name,$axis] positions pitch
        if {$twice % 2 != 0 || ![dict exists $positions [expr {$twice / 2}]]} {
            lappend faults [format "%s: centre %.4f um is on no %s track" $name [expr {$twice / 2.0 / $units}] $layer_name]
        }
        set along [expr {$twice / 2.0 / $units}]
        if {[dict exists $region_of $name]} {
            incr by_region
            lassign [dict get $region_of $name] region_edge low high
            if {$region_edge ne $edge || $along < $low - 1e-6 || $along > $high + 1e-6} {
                lappend faults [format "%s: %s %.4f um is outside its region %s:%.3f-%.3f" $name $edge $along \
                    $region_edge $low $high]
            }
        }
        foreach exclude [dict get $::pin_rules excludes] {
            lassign $exclude exclude_edge low high
            if {$exclude_edge eq $edge && $along >= $low - 1e-6 && $along <= $high + 1e-6} {
                lappend faults [format "%s: %s %.4f um is in the closed stretch %.3f-%.3f" $name $edge $along $low $high]
            }
        }
        if {![dict exists $region_of $name] && ![dict exists $::pin_rules fixed $name]} {
            lappend faults "$name has neither a region nor a fixed place in the rules"
        }
        if {[dict exists $::pin_rules fixed $name]} {
            lassign [dict get $::pin_rules fixed $name] fixed_layer x y width height
            if {$fixed_layer ne $layer_name || [pin_rect_dbu $x $y $width $height] ne [list $x1 $y1 $x2 $y2]} {
                lappend faults "$name is not at its fixed place $fixed_layer ($x $y) size $width x $height um"
            }
        }
        dict lappend along_edge $edge,$layer_name [list $twice $name $pitch $size [$layer getSpacing]]
    }
    set fixed_names [dict keys [dict get $::pin_rules fixed]]
    foreach name [concat [dict keys $region_of] $fixed_names] {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            lappend faults "the rules place $name, which is no port"
        }
    }
    dict for {key pins} $along_edge {
        set sorted [lsort -integer -index 0 $pins]
        foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
            lassign $left twice_left name_left pitch size_left spacing
            lassign $right twice_right name_right - size_right
            if {$twice_right - $twice_left - $size_left - $size_right < 2 * $spacing} {
                lappend faults [format "%s and %s on %s are under the layer's spacing apart" $name_left $name_right $key]
            }
            if {$twice_right - $twice_left < 2 * $min_tracks * $pitch} {
                lappend faults [format "%s and %s on %s are %.4f um apart, under %d tracks" $name_left $name_right \
                    $key [expr {($twice_right - $twice_left) / 2.0 / $units}] $min_tracks]
            }
        }
    }
    foreach fault [lrange $faults 0 24] {
        puts "FAIL: pins: $fault"
    }
    if {[llength $faults]} {
        error "pins: [llength $faults] pin faults against the rules"
    }
    puts "pins: $count pins on tracks, [expr {$by_region + [llength $fixed_names]}] within their regions or\
        places, none in a closed stretch, each at least $min_tracks tracks from the next"
}

# Fails on every signal pin within clearance um of a shape of the power grid on its layer. The grid must be drawn.
proc check_pins_against_grid {clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [ord::microns_to_dbu $clearance]
    set band [ord::microns_to_dbu 1.0]
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[$box xMin] > [$die xMin] + $band && [$box xMax] < [$die xMax] - $band
                        && [$box yMin] > [$die yMin] + $band && [$box yMax] < [$die yMax] - $band} continue
                dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set close {}
    foreach bterm [signal_bterms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer_name [[$box getTechLayer] getName]
                if {![dict exists $shapes $layer_name]} continue
                foreach shape [dict get $shapes $layer_name] {
                    lassign $shape x1 y1 x2 y2
                    if {[$box xMin] - $margin < $x2 && [$box xMax] + $margin > $x1
                            && [$box yMin] - $margin < $y2 && [$box yMax] + $margin > $y1} {
                        lappend close "[$bterm getName] ($layer_name)"
                        break
                    }
                }
            }
        }
    }
    if {[llength $close]} {
        foreach pin [lrange $close 0 19] {
            puts "FAIL: pins: $pin lies within $clearance um of a grid shape"
        }
        error "pins: [llength $close] pins lie within $clearance um of the power grid"
    }
    puts "pins: none within $clearance um of the power grid"
}
