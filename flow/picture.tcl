# bicm layout picture

# Read the views and the layout, which comes as DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64} {
    read_lef $platform/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw macros, pins and the cell density, without the supply wires that would hide them, and the signal wires of a routed layout
# Single cells are too small to show at this size, so the placement density map stands for them. The drawing commands
# need the window, which the offscreen platform provides, so they run inside it.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PICTURE_ROUTING)]
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 3
    gui::set_heatmap Placement GridY 3
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
puts "picture: $::env(PICTURE_PNG)"
