set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# macros, pins and placement density, without the power grid, tracks and taps
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
