foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# drawn large and scaled down afterwards, since a low resolution leaves small cells out
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -width 2400 -display_option [list Nets/Signal $wires] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false} $::env(PICTURE)
