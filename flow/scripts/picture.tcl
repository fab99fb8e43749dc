# picture of a placed DEF
set channel [open $::env(PICTURE_LEFS)]
foreach lef [read $channel] {
  read_lef $lef
}
close $channel
read_def $::env(PICTURE_DEF)

# supply straps and fill hide the cells at this scale
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_PNG)
