# ----------------------------------------------------------------------------
# picture_routed.tcl   Layout picture of the routed chip
# ----------------------------------------------------------------------------

read_db $::env(INPUT_DB)

# Signal routing on Metal2 to Metal5 over the macros and pads, without the
# fill cells and the grid, which would cover everything at this scale
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal2 true} \
  -display_option {Layers/Metal3 true} \
  -display_option {Layers/Metal4 true} \
  -display_option {Layers/Metal5 true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
