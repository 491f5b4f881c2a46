source flow/common.tcl
read_physical
read_def $build/pnr/${level}_placed.def

# cells are under a pixel at this width, so the picture shows their density, without the supply grid
save_image -width $picture_width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} $build/reports/${level}_placed.png
