# kvg_top: picture of the placed layout

source flow/lib.tcl

set block_dir [env_or BLOCK_DIR build/kvg_top]
set stage [env_or PICTURE_STAGE 3_place]
set slice_views [env_or SLICE_VIEWS build/kvg_slice/views]

read_layout_views
read_lef $slice_views/kvg_slice.lef
read_def $block_dir/$stage.def

# The supply grid hides the cells, so it is left out of the picture.
set hidden {}
foreach item {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $item false]
}
# um per pixel, and the file
set resolution [env_or PICTURE_RESOLUTION 0.2]
set image [env_or PICTURE_FILE $block_dir/$stage.png]
save_image -resolution $resolution {*}$hidden $image
