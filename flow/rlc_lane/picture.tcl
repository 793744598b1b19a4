set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro [list $::env(STAGING_MACRO) $::env(QUEUE_MACRO)] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LANE_PICTURE_DEF)

# Supply straps and rails hide the cells at this size, so they are left out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} $::env(LANE_PICTURE)
