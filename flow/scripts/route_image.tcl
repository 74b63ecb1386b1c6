read_db $::env(OUT_DIR)/final.odb
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(OUT_DIR)/routed_full.png
