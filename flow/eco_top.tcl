# The 1.2 top read with the changed channel's abstract and written again, with no edit

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CHANNEL_LEF)
read_lef $::env(SWIZZLER_LEF)
read_def $::env(ECO_DEF_IN)
write_def $::env(ECO_DEF_OUT)
