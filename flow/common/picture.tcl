# Layout picture of a placed database, a few hundred pixels wide
read_db $::env(PICTURE_DATABASE)
save_image -width 400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Instances/StdCells/* true} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_FILE)
