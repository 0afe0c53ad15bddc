# Picture of the final database without the power grid, as the finish stage saves it
# Usage: QT_QPA_PLATFORM=offscreen BUILD_DIR=build/flow openroad -exit -no_init scripts/layout_picture.tcl, with PICTURE
# naming the PNG to write. The ECO stages save none, so a picture of the final database after them comes from here.

source flow/common.tcl
if {![info exists ::env(PICTURE)]} {
    error "layout_picture: set PICTURE to the PNG to write"
}
set odb $build/final/afc_engine.odb
if {![file exists $odb]} {
    error "layout_picture: $odb not found"
}
read_db $odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    error "layout_picture: no picture written"
}
