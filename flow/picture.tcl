# Picture of a placed or routed layout from its DEF

foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.05 $::env(LAYOUT_IMAGE)
