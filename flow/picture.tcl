foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply straps, which would hide them
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
