# Layout picture

# Read the views and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
puts "picture: reading $::env(DEF_FILE)"
read_def $::env(DEF_FILE)

# Draw cells, macros and blockages without wires
save_image -width 1200 -display_option {Layers/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} [file normalize $::env(IMAGE_FILE)]
puts "picture: wrote $::env(IMAGE_FILE)"
