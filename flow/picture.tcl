# Picture of a layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeregfile_64x64 fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(DEF)

# Show cells and memories over the grid's lower layers only
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.15 $::env(PNG)
