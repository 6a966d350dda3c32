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

# The longer side of the die takes 480 pixels. Standard cells are below a pixel at this size, so a
# placed picture shows their density instead, and a routed one hides M1, where the cells' own shapes lie.
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
if {[info exists ::env(IMAGE_ROUTED)]} {
  save_image -resolution [expr {$longer / 480.0}] -display_option {Layers/M1 false} $::env(IMAGE_OUT)
} else {
  save_image -resolution [expr {$longer / 480.0}] -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_OUT)
}
