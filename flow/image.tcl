# Layout picture of one stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Standard cells are below a pixel at this size, so the picture shows their density instead
save_image -width 600 -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_OUT)
