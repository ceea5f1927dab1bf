foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# drawn large, since small cells are left out at a low resolution, and scaled down afterwards
save_image -width 2400 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(PICTURE)
