# Layout picture for the run records
source flow/config.tcl
source flow/common.tcl

read_db $::env(PICTURE_ODB)
save_image -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
