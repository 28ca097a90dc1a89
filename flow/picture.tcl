# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl,
# with PSA_ODB and PSA_PICTURE set. Supply wires are hidden, so the cells show.
read_db $::env(PSA_ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PSA_PICTURE)
