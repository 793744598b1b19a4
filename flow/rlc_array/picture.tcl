set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(DEF)

# CONGESTION MAP
# With CONGESTION_MAP set, the picture shows the wire demand that the placed pins give each region
# (RUDY) over the layout. The overflow figures come from the flow's own global route.
set shown {}
if {[info exists ::env(CONGESTION_MAP)] && $::env(CONGESTION_MAP) ne ""} {
  set shown {-display_option {{Heat Maps/Estimated Congestion (RUDY)} true}}
}

# Supply straps hide the cells at this size, so the picture leaves the grid out.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} {*}$shown $::env(IMAGE)
