# kvg_top: pins against the slices' outlines

# No pin may lie within 0.3 um of a slice's outline. The slice's abstract blocks M1 to M6 whole, and beside it
# wide-metal spacing (0.072 um) and a via's landing take about 0.1 um, so the router cannot leave a pin at the
# edge without a spacing fault or a short.
set pin_clearance 0.3

# Fails on every signal pin within clearance um of an edge of a block of master_name, on either side. Edges on
# the die's outline do not count, since pins over a block lie along them.
proc fail_on_pins_near_edges {master_name clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [ord::microns_to_dbu $clearance]
    set edges {}
    foreach inst [macros_of $master_name] {
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            if {$x > [$die xMin] && $x < [$die xMax]} {
                lappend edges [list $x [$box yMin] $x [$box yMax]]
            }
        }
        foreach y [list [$box yMin] [$box yMax]] {
            if {$y > [$die yMin] && $y < [$die yMax]} {
                lappend edges [list [$box xMin] $y [$box xMax] $y]
            }
        }
    }
    set close {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                foreach edge $edges {
                    lassign $edge x0 y0 x1 y1
                    if {[$box xMin] - $margin < $x1 && [$box xMax] + $margin > $x0
                            && [$box yMin] - $margin < $y1 && [$box yMax] + $margin > $y0} {
                        lappend close [$bterm getName]
                        break
                    }
                }
            }
        }
    }
    set close [lsort -unique $close]
    if {[llength $close]} {
        error "[llength $close] pins lie within $clearance um of a $master_name edge: $close"
    }
    puts "pins: none within $clearance um of a $master_name edge"
}
