# ============================================================================
# picture.tcl   Small layout picture of a stage database
# ============================================================================

read_db $::env(DB)

# Supply straps cover the cells at this size
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
