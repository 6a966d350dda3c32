# Database of a changed channel from its spliced DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(ECO_DEF_IN)
write_db $::env(ECO_DB_OUT)
