# The floorplan script has already fixed every macro, so the macro placer is
# replaced by a check that each one is fixed.
rename rtl_macro_placer rtl_macro_placer_unused
proc rtl_macro_placer {args} {
  foreach inst [find_macros] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 903 "floorplan: macro [$inst getName] is not fixed"
    }
  }
  utl::info FLW 904 "floorplan: [llength [find_macros]] macros fixed by the floorplan script"
}
