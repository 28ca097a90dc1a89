# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl,
# with PSA_ODB and PSA_PICTURE set. Layers are hidden unless PSA_LAYERS names
# some, so the cells show, and the image is drawn at 0.2 um a pixel because
# smaller cells are not drawn. With PSA_CLOCK set, only clock wires are drawn
# on those layers and the slice registers are highlighted. PSA_HIGHLIGHT names
# instance patterns to highlight as well.
read_db $::env(PSA_ODB)
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
if {[info exists ::env(PSA_LAYERS)]} {
  foreach layer $::env(PSA_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
gui::set_display_controls "Misc/Instances/*" visible false

if {[info exists ::env(PSA_CLOCK)]} {
  foreach kind {Signal Power Ground Reset} {
    gui::set_display_controls "Nets/$kind" visible false
  }
  gui::set_display_controls "Nets/Clock" visible true
  foreach pattern {*in_data_q* *rot_data_q* *out_data_q* *block_bins*} {
    select -type Inst -name $pattern -highlight 1
  }
}

# PSA_HIGHLIGHT: instance name patterns to highlight, such as an ECO's cells
if {[info exists ::env(PSA_HIGHLIGHT)]} {
  foreach pattern $::env(PSA_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 2
  }
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -resolution 0.2 -area $area $::env(PSA_PICTURE)
