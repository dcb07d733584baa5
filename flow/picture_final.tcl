# PICTURE_ODB and PICTURE_PNG may name another database and picture, such as a route kept with markers.
set database [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$::env(LEVEL_DIR)/final.odb"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(LEVEL_DIR)/final.png"}]
read_db $database

# PICTURE
# Signal wires are drawn, supplies and fill are not, at 0.25 um a pixel.
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} $picture
