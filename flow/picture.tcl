# ---------------------------------------------------------------------------
# picture.tcl : small picture of the layout for the README
# ---------------------------------------------------------------------------

# Runs in OpenROAD's own shell with QT_QPA_PLATFORM=offscreen, since the
# router draws no pictures. PICTURE_DEF names the layout (the final DEF by
# default) and PICTURE_PNG the picture.

source [file join [file dirname [info script]] setup.tcl]

set layout_def  [env_or PICTURE_DEF $build_dir/6_final.def]
set picture     [env_or PICTURE_PNG $root_dir/doc/images/mcb_layout.png]
set width_pixel 800

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
read_def $layout_def

file mkdir [file dirname $picture]

# At this size the supply straps and the signal wires cover the whole die,
# so only the cells, the macros and the clock nets are drawn.
save_image -width $width_pixel \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $picture
puts "picture: $picture from $layout_def"
