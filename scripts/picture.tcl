# Picture of a placed revision

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x32.lef fakeram7_128x64.lef fakeregfile_128x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(DEF)

# Draw the placed design
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE)
puts "wrote $::env(PICTURE)"
