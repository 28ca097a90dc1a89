# Release 1.1, second ECO round: hold repair on the extracted parasitics of the
# routed and filled ECO database, in a session of its own (a second round
# inside the ECO stage's session stopped with signal 11 in run 10a). Every cell
# of the first round keeps its place and size; hold buffers go into free
# sites, and only the nets whose pins change and the untouched nets with M1
# or M2 guides over the new buffers are routed again. Where hold is met at
# every corner the round changes nothing. The procedures below are the ECO
# stage's (eco.tcl), which is left as it ran.
source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/scan_common.tcl

set input $::env(PSA_ROUND_ODB)
set prefix events_hold_
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
define_process_corner -ext_model_index 0 events
set round_spef $::env(OBJECTS_DIR)/6_1_fill.spef

proc typical_slew {pin} {
  set scene [sta::find_scene typical]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
    }
  }
  return $slew
}

proc timing_figures {} {
  set clock_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [typical_slew $pin])}]
  }
  return [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew_pins [sta::max_slew_violation_count] \
    cap_pins [sta::max_capacitance_violation_count] \
    clock_slew $clock_slew]
}

proc report_figures {label figures} {
  dict with figures {
    utl::info FLW 891 [format "events %s: setup SS %.1f ps, hold FF %.1f ps, hold SS %.1f ps (%d endpoints), %d slew and %d capacitance pins over, clock pin slew TT %.1f ps" \
      $label $setup $hold $hold_slow $hold_endpoints $slew_pins $cap_pins $clock_slew]
  }
}

proc signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

proc net_pins {} {
  set pins {}
  foreach net [signal_nets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc location_um {inst} {
  lassign [centre $inst] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc nets_over {cells skip} {
  set margin [ord::microns_to_dbu 0.1]
  set tile [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend boxes "$tx,$ty" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set skipped {}
  foreach name $skip {
    dict set skipped $name 1
  }
  set crossing {}
  foreach net [signal_nets] {
    if {[dict exists $skipped [$net getName]] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2}} continue
      set box [$guide getBox]
      set gx0 [$box xMin]; set gy0 [$box yMin]; set gx1 [$box xMax]; set gy1 [$box yMax]
      for {set tx [expr {$gx0 / $tile}]} {$tx <= $gx1 / $tile && !$hit} {incr tx} {
        for {set ty [expr {$gy0 / $tile}]} {$ty <= $gy1 / $tile && !$hit} {incr ty} {
          if {![dict exists $boxes "$tx,$ty"]} continue
          foreach cell [dict get $boxes "$tx,$ty"] {
            lassign $cell x0 y0 x1 y1
            if {$gx0 < $x1 && $gx1 > $x0 && $gy0 < $y1 && $gy1 > $y0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend crossing [$net getName]
    }
  }
  return $crossing
}


proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::round_spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::round_spef
  }
}

estimate_parasitics -placement
extract
set before [timing_figures]
report_figures "round 2 start" $before
set start_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
dict with before {
  set need [expr {$hold < 0 || $hold_slow < 0}]
}
if {!$need} {
  utl::info FLW 850 "events round 2: hold met at every corner, nothing to repair"
  exit 0
}
# The repair below routed its buffers in run 10b's database and the detailed
# router then found 5,095 nets broken and stopped with signal 11: the
# extraction above had rewritten every wire of this session's block (run 10e
# showed that extract_parasitics does so). It runs only when PSA_HOLD_REPAIR
# is 1, and would first need a session whose wires were never extracted;
# otherwise the misses are reported and the database is left as the ECO stage
# wrote it, for sign-off to judge.
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 -format end
if {![info exists ::env(PSA_HOLD_REPAIR)] || $::env(PSA_HOLD_REPAIR) ne "1"} {
  utl::warn FLW 857 "events round 2: hold misses on extracted parasitics, left for sign-off (no repair: PSA_HOLD_REPAIR is not 1)"
  exit 0
}

set pins_before [net_pins]
remove_fillers
global_route -start_incremental
# The resizer needs its own estimates under the extracted parasitics, or it
# stops on their state (EST-0104).
estimate_parasitics -placement
foreach corner {slow fast typical} {
  read_spef -corner $corner $round_spef
}
repair_timing -hold -hold_margin $::env(PSA_HOLD_MARGIN)
legalize
check_placement -verbose
set placed [new_cells]
utl::info FLW 851 "events round 2: [llength $placed] hold buffers placed"
set rerouted {}
set changed {}
set pins_after [net_pins]
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend changed $name
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_events_round2.rpt
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set crossing [nets_over $placed $changed]
foreach name $crossing {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
utl::info FLW 852 "events round 2: [llength $changed] nets with changed pins and [llength $crossing] nets over the new buffers lose their wires"
set rerouted [concat $changed $crossing]
set_thread_count $::env(PSA_ROUTE_THREADS)
set start_time [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/6_events_drc_round2.rpt -verbose 1
utl::info FLW 853 "events round 2: detailed route took [expr {[clock seconds] - $start_time}] s"
set_thread_count $::env(NUM_CORES)
set violations [drt::detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract
set after [timing_figures]
set moved {}
dict for {name entry} $start_insts {
  set inst [$block findInst $name]
  lassign $entry master location orient
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
utl::info FLW 854 "events round 2: [llength $placed] cells added, [llength $moved] cells of round 1 changed, [llength [lsort -unique $rerouted]] nets routed again"
report_figures "round 2 start" $before
report_figures "round 2 end" $after
if {$violations} {
  utl::error FLW 855 "events round 2: $violations routing violations left"
}
if {[llength $moved]} {
  utl::error FLW 856 "events round 2: cells of round 1 changed: [lrange $moved 0 9]"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
