# Engine outline: the spine, channels and end bays, which fix the slice's size and the top's die

# Widths in um (plan, section Area recovery). The spine holds the top's buses between the slice rows; at
# 45.36 um the global router's busiest spine window used 81.6% of M4 in trial T3b against the 85% allowed. The
# middle channel holds the north and south pins on every M5 and M7 track, their port cells and the clock trunk,
# and 8 um left too few pin places (trial T3). The outer channels and the end bays hold no cells, so they only
# keep the slices' abstracts and the top's pins apart. Each channel grows a little so that every slice origin
# lies on the 0.432 um grid of the slices' pin tracks. Trials set these from the environment.
set outline_spine [env_or OUTLINE_SPINE 45.36]
set outline_middle_channel [env_or OUTLINE_MIDDLE_CHANNEL 10.0]
set outline_outer_channel [env_or OUTLINE_OUTER_CHANNEL 1.0]
set outline_end_bay [env_or OUTLINE_END_BAY 0.5]
set outline_column_grid 0.432
set outline_row_pair 0.54

proc outline_snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc outline_snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# Column origins {x0 x1 x2 x3} from the west edge, and the end bays, for a slice of width w in a die of width W
proc outline_columns {slice_width die_width} {
    global outline_middle_channel outline_outer_channel outline_column_grid
    set outer [outline_snap_up [expr {$slice_width + $outline_outer_channel}] $outline_column_grid]
    set middle [outline_snap_up [expr {$slice_width + $outline_middle_channel}] $outline_column_grid]
    set span [expr {2 * $outer + $middle + $slice_width}]
    set west [outline_snap_down [expr {($die_width - $span) / 2}] $outline_column_grid]
    set columns [list $west [expr {$west + $outer}] [expr {$west + $outer + $middle}] \
        [expr {$west + 2 * $outer + $middle}]]
    return [list $columns $west [expr {$die_width - $west - $span}]]
}

# Die {width height} of the 2:1 engine around slices of the given outline
proc outline_die {slice_width slice_height} {
    global outline_spine outline_row_pair
    set height [outline_snap_up [expr {2 * $slice_height + $outline_spine}] $outline_row_pair]
    list [expr {2 * $height}] $height
}

# The smallest slice core {width rows} of at least core_area um2 whose outline fills a 2:1 engine: its width
# follows from its height, since four slices, the channels and the end bays span twice the die's height.
proc outline_slice_core {core_area margin site_width row_height} {
    global outline_end_bay
    for {set rows 2} {$rows < 2000} {incr rows 2} {
        set slice_height [expr {$rows * $row_height + 2 * $margin}]
        set die_width [lindex [outline_die 0 $slice_height] 0]
        set width [expr {floor(($die_width / 4 - 2 * $margin) / $site_width) * $site_width}]
        while {$width > 0} {
            lassign [outline_columns [expr {$width + 2 * $margin}] $die_width] - west east
            if {min($west, $east) >= $outline_end_bay - 1e-6} {
                break
            }
            set width [expr {$width - $site_width}]
        }
        if {$width * $rows * $row_height >= $core_area} {
            return [list [format %.3f $width] $rows]
        }
    }
    error "outline: no slice core of $core_area um2 fits"
}
