read_db $::env(LEVEL_DIR)/place.odb

# PICTURE
# At the generic 1,600 pixels across, a row of the top is under half a pixel and no cell is drawn, so
# the top is drawn at 0.25 um a pixel.
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Instances/Physical/*} false} $::env(LEVEL_DIR)/place.png
