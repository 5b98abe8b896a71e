# Picture of a placed or routed layout from its DEF

source flow/lib.tcl

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Spare groups
if {[info exists ::env(LAYOUT_MARK_SPARES)]} {
    mark_spare_groups
}

# um per pixel
set resolution 0.05
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}
# The supply grid hides the cells, so it is left out of the picture.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
