# picture of a placed DEF
set channel [open $::env(PICTURE_LEFS)]
foreach lef [read $channel] {
  read_lef $lef
}
close $channel
read_def $::env(PICTURE_DEF)
save_image -width 2400 $::env(PICTURE_PNG)
