set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CLUSTER_ABSTRACT)/mce_core.lef
read_def $::env(CLUSTER_PICTURE_DEF)

# the supply straps would hide the cells
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} $::env(CLUSTER_PICTURE)
