# Layout picture

set platform $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file

# Drop the supply wiring in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

# Save the image
puts "picture: $def_file -> $image"
save_image -width $::env(PICTURE_WIDTH) $image
