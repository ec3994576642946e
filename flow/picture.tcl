# ----------------------------------------------------------------------
# picture.tcl: layout picture of one checkpoint
# ----------------------------------------------------------------------

source flow/load.tcl
source flow/settings_route.tcl

set stage $::env(BSF_PICTURE_STAGE)
read_db $build_dir/$stage.odb

save_image -width $picture_width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $build_dir/reports/layout_$stage.png
