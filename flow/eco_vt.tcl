# Second pass of the closure stage: setup by Vt alone, on the first pass's
# routed, filled and extracted block.
#
# The first pass repairs against placement estimates of the nets that it
# changes, which ran 15 to 18 ps optimistic on setup at 800 ps (runs 25 and
# 26). Its result has real wires on every net, so this pass times it on
# their extraction and speeds up the paths that still miss by moving their
# cells to a faster Vt. ASAP7's flavors of a cell have the same size and pin
# shapes, so no cell moves and no wire changes.

source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/eco_procs.tcl

set input $::env(PSA_ECO_INPUT)
set input_spef $::env(OBJECTS_DIR)/6_0_pass1.spef
file delete $input_spef
child_session $::env(NUM_CORES) "
  read_db $input
  define_process_corner -ext_model_index 0 pass1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $input_spef
"
if {![file exists $input_spef]} {
  utl::error FLW 990 "eco: no parasitics extracted from $input"
}

set libraries [load_libraries]
read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
proc read_extraction {} {
  foreach corner [dict keys $::libraries] {
    read_spef -corner $corner $::input_spef
  }
}
read_extraction
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)

set before [timing_figures]
report_figures "Vt pass before" $before
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The extraction is the wires that sign-off reads, so 5 ps is margin enough
# for the differences between the two (run 25: +0.3 ps in the stage and at
# sign-off). Each round moves every LVT cell on the data part of a path
# within 5 ps of failing to its SLVT twin, then reads the extraction again, which stays
# exact since no wire changes. The swaps are made here rather than by
# repair_timing, whose updates of the global router destroyed the wires of
# the nets that it touched (35 nets opened in run 26); the router's
# incremental mode is opened, since a swap without it crashed in
# GlobalRouter::addDirtyNet, and never closed, since closing it destroys the
# same wires.
set vt_margin 5.0
proc faster_twin {master} {
  if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_R $master]} {
    return ""
  }
  set twin [regsub {_(L|R)$} $master _SL]
  foreach pattern [concat $::env(DONT_USE_CELLS) FILLER* DECAP* TAPCELL*] {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}
# A path's pins include its clock network, whose buffers keep their Vt so
# that the tree's balance and the port registers' skew stay as routed.
proc clock_driver {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
  set cells {}
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $vt_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [clock_driver $cell]} continue
      dict set cells [get_full_name $cell] $cell
    }
  }
  set round_swaps 0
  dict for {name cell} $cells {
    set twin [faster_twin [get_property $cell ref_name]]
    if {$twin eq ""} continue
    replace_cell $cell $twin
    incr round_swaps
  }
  read_extraction
  set figures [timing_figures]
  report_figures "Vt pass round $round ($round_swaps swaps)" $figures
  if {[dict get $figures setup] >= $vt_margin || !$round_swaps} break
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 979 "eco: the Vt pass added $name ($master)"
  }
  set was [dict get $masters $name]
  if {$was eq $master} continue
  if {[footprint $was] ne [footprint $master]} {
    utl::error FLW 979 "eco: the Vt pass changed $name from $was to $master, not a Vt alone"
  }
  incr swapped
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 979 "eco: the Vt pass left [$net getName] without wires"
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  utl::error FLW 979 "eco: the Vt pass removed cells"
}
set after [timing_figures]
report_figures "Vt pass after" $after
utl::info FLW 978 "eco: the Vt pass moved $swapped cells to a faster Vt"

write_db $::env(RESULTS_DIR)/6_1_fill.odb

dict with after {
  set misses [expr {$setup < 0 || $hold < 0 || $slew_pins || $cap_pins || $clock_slew > 60.0}]
}
set report [open $::env(REPORTS_DIR)/eco_vt.txt w]
puts $report "swapped_cells $swapped"
puts $report [format "setup_before_ps %.1f" [dict get $before setup]]
puts $report [format "setup_after_ps %.1f" [dict get $after setup]]
puts $report [format "hold_after_ps %.1f" [dict get $after hold]]
puts $report "misses $misses"
close $report
if {$misses} {
  utl::warn FLW 989 "eco: the result still misses sign-off's timing or slew limits"
}
