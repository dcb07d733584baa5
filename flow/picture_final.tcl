read_db $::env(LEVEL_DIR)/final.odb

# PICTURE
# Signal wires are drawn, supplies and fill are not, at 0.25 um a pixel.
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} $::env(LEVEL_DIR)/final.png
