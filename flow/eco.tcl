source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/eco_procs.tcl

set routed $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)/base/5_route.odb

# routed parasitics
# extract_parasitics rewrites the wires it reads and drops the router's patch
# shapes, so every extraction and the route run in sessions of their own, and
# this one never holds the wires that it writes.
set routed_spef $::env(OBJECTS_DIR)/5_route.spef
file delete $routed_spef
child_session $::env(NUM_CORES) "
  read_db $routed
  define_process_corner -ext_model_index 0 routed
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed_spef
"
if {![file exists $routed_spef]} {
  utl::error FLW 990 "eco: no parasitics extracted from $routed"
}

set libraries [load_libraries]

read_db $routed
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_L]

# Placement estimates come first, so that the resizer estimates the nets it
# changes, and the extracted parasitics then replace them on every net. The
# rules hold one model, so the same extraction serves every corner.
estimate_parasitics -placement
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $routed_spef
}
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)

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
        [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc wire_length {} {
  tee -quiet -variable text {report_wire_length -net * -detailed_route -summary}
  set length 0.0
  foreach {line value} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $text] {
    set length [expr {$length + $value}]
  }
  return $length
}

set before [timing_figures]
report_figures before $before
set length_before [wire_length]
set pins_before [net_pins]

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# a buffer at every switching port
# The chains are stitched after the ports were buffered, so a scan input can
# reach its first flop directly once the chains are stitched again by leaf
# (scan_in[3] in the release build).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set port_net [sta::find_net [$net getName]]
  set bare {}
  foreach pin [get_pins -of_objects $port_net] {
    if {[get_property $pin direction] eq "input" && ![string match "BUF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend bare $pin
    }
  }
  if {![llength $bare]} continue
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {max([$box xMin], [[$block getCoreArea] xMin] + [ord::microns_to_dbu 1.0])}]]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -net $port_net -load_pins $bare -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list $x $y] -buffer_name port_buffer_ -net_name port_net_
  utl::info FLW 988 "eco: [$bterm getName] reached [llength $bare] pins without a buffer, one added"
}

# clock leaves over the slew target
# Sign-off allows 60 ps at the typical corner. The leaves that miss 50 ps are
# long wires whose drivers' own slew is low, so a buffer beside the far
# registers takes them over. The far registers of one leaf are split into
# groups whose box has width and height adding to at most 20 um (the tree's
# leaf clusters span at most 20 um), each with a buffer of its own: in run
# 26's first build one buffer at the middle of two groups 50 um apart left
# 60.2 ps after routing.
set slew_target 50.0
set group_span 20.0
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[typical_slew $pin] > $slew_target} {
    dict lappend leaves [$pin net] $pin
  }
}

# groups of pins in order of x, each pin joining the first group whose box
# stays within the span
proc span_groups {pins span} {
  set placed {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend placed [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
  }
  set groups {}
  foreach item [lsort -real -index 0 $placed] {
    lassign $item x y pin
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] x0 y0 x1 y1 members
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {($nx1 - $nx0) + ($ny1 - $ny0) <= $span} {
        lset groups $i [list $nx0 $ny0 $nx1 $ny1 [concat $members [list $item]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y $x $y [list $item]]
    }
  }
  return [lmap group $groups {lindex $group 4}]
}

dict for {net pins} $leaves {
  set net_name [get_full_name $net]
  foreach group [span_groups $pins $group_span] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 0] / [llength $group]}]
      set y [expr {$y + [lindex $item 1] / [llength $group]}]
    }
    set group_pins [lmap item $group {lindex $item 2}]
    insert_buffer -net [[lindex $group_pins 0] net] -load_pins $group_pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name clock_leaf_buffer_ -net_name clock_leaf_
    set leaf [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet]
    $leaf setSigType CLOCK
    utl::info FLW 992 "eco: [llength $group_pins] clock pins of $net_name moved to [$leaf getName] at [format {%.1f %.1f} $x $y]"
  }
}
report_figures clock [timing_figures]

# port registers to the mean arrival
# Sign-off holds every register on a port path, the scan chains' last flops
# included, within 5% of the period of the mean arrival at SS. The ungated
# registers arrive about 40 ps before the mean, and the routed block read
# them up to 13 ps earlier than this estimate, so a port register more than
# 20 ps early gets a BUFx4 ahead of its clock pin (about 13 ps at SS). A
# delay cell (HB1xp67) or a BUFx2 on eight registers gave 152 and 59.7 ps of
# clock-pin slew at TT, against a limit of 60.
source $::env(FLOW_DIR)/port_registers.tcl
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set slow_latency {}
set clock_pins {}
dict for {pin corners} $latencies {
  if {[dict exists $corners slow]} {
    set value [dict get $corners slow]
  } else {
    set value [lindex [dict values $corners] 0]
  }
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  dict set slow_latency $name [expr {$value * 1e12}]
  dict set clock_pins $name $pin
}
set mean_latency [expr {[tcl::mathop::+ {*}[dict values $slow_latency]] / [dict size $slow_latency]}]
set early {}
foreach name [lsort -unique [concat [port_registers sym_in_* forward] [port_registers sym_out_* backward] \
    [port_registers scan_out* backward]]] {
  if {![dict exists $slow_latency $name]} continue
  if {[dict get $slow_latency $name] - $mean_latency < -20.0} {
    set pin [dict get $clock_pins $name]
    dict lappend early [get_full_name [$pin net]] $pin
  }
}
dict for {net_name pins} $early {
  set first [lindex $pins 0]
  set inst [sta::sta_to_db_inst [$first instance]]
  set offset [expr {[dict get $slow_latency [$inst getName]] - $mean_latency}]
  lassign [$inst getLocation] x y
  insert_buffer -net [$first net] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_clock_delay_ -net_name port_clock_
  [[sta::sta_to_db_pin $first] getNet] setSigType CLOCK
  utl::info FLW 987 "eco: [llength $pins] port registers on $net_name, [format %.1f $offset] ps from the mean [format %.1f $mean_latency] ps, behind a buffer"
}
report_figures ports [timing_figures]

# slew, capacitance and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend port_nets [sta::find_net [$net getName]]
  }
}
set_dont_touch $port_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $port_nets

# Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell at
# its own pin, named here since insert_buffer crashes without the names.
# HB1xp67 adds about 10 ps at the fast corner and 23 ps at the slow one, so
# an endpoint takes one only with 50 ps of setup to spare.
set margin $::env(HOLD_SLACK_MARGIN)
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
               -group_path_count 1000 -endpoint_path_count 1] {
  set pin [[$end vertex] pin]
  set setup [get_property $pin slack_max]
  if {$setup < 50.0} {
    utl::warn FLW 993 "eco: [get_full_name $pin] misses the hold margin by [format %.1f [expr {$margin - [sta::time_sta_ui [$end slack]]}]] ps with [format %.1f $setup] ps of setup"
    continue
  }
  insert_buffer -load_pins $pin -buffer_cell HB1xp67_ASAP7_75t_L -buffer_name hold_pin_ -net_name hold_pin_net_
}

set repaired [timing_figures]
report_figures repaired $repaired
# Setup is repaired to 15 ps, the release margin of 9.8 ps and some room for
# the differences between this extraction and sign-off's. Buffers are not
# removed: most on these paths are the hold buffers just placed, and the
# incremental global route failed to merge the nets of a removed one
# (GRT-0703 on hold5948, release 1.4's first build).
if {[dict get $repaired setup] < 15.0} {
  repair_timing -setup -setup_margin 15 -sequence "vt_swap,sizeup,swap,buffer,clone,split" -verbose
}

# Setup repair can speed up a hold buffer by size or Vt: in release 1.4's
# build it made hold6504, on ring memory 1's write data, an SLVT BUFx4 and
# left -14.0 ps at FF. Hold is repaired once more before the route.
set_dont_touch $port_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $port_nets
report_figures "repaired again" [timing_figures]

# Vt recovery
# The 1.25 GHz grade's power goal of 46.0 mW was missed by 0.07 mW in release
# 1.5's first build, whose synthesis gave SLVT to 10.9% of the cells (5.7% in
# release 1.4). An SLVT cell whose pins all keep more than 30 ps of setup
# slack at SS goes back to its LVT twin, which has the same footprint and
# pins, so no wire changes. A swap that leaves less is undone. The drivers of
# its inputs are read too, since a swap changes their load and so every path
# through them (3,333 swaps read on the cell alone left -5.1 ps). OpenROAD's
# own power recovery resized 1,254 cells here and left -14.2 ps and 620 slew
# violations.
proc worst_pin_slack {cell} {
  set pins [get_pins -of_objects $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set vt_margin 30.0
set vt_swapped {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master] || [string match {FILLER*} $master] ||
      [string match {DECAP*} $master] || [string match {TAPCELL*} $master]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || [worst_pin_slack $cell] <= $vt_margin} continue
  replace_cell $cell [regsub {_SL$} $master _L]
  if {[worst_pin_slack $cell] <= $vt_margin} {
    replace_cell $cell $master
  } else {
    dict set vt_swapped [$inst getName] $master
  }
}
utl::info FLW 983 "eco: [dict size $vt_swapped] SLVT cells moved to LVT"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[dict get [timing_figures] setup] < 15.0} {
  repair_timing -setup -setup_margin 15 -sequence "vt_swap,sizeup,swap,buffer,clone,split" -verbose
}
set_dont_touch $port_nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $port_nets
report_figures "Vt recovered" [timing_figures]

# new and resized cells
set added {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # a cell that changed its Vt alone keeps its place
  if {![dict exists $cells_before $name]} {
    dict incr added $master
  } elseif {[footprint [lindex [dict get $cells_before $name] 0]] ne [footprint $master]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Unchanged cells are locked, so legalization moves only the new and resized ones.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new, moved and resized cells
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    lappend placed $inst
    continue
  }
  set was [dict get $cells_before $name]
  if {[lreplace $was 0 0 [footprint [lindex $was 0]]] ne $now} {
    lappend placed $inst
  }
}

# nets whose pins changed or moved
set changed {}
set pins_after [net_pins]
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend changed $name
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 994 "eco: [llength $changed] changed nets, their wires destroyed"

# untouched nets over the placed cells
# A placed cell takes sites that fillers held, under M1 and M2 wires of nets
# that do not reach it. Those nets are found by their route guides and routed
# again, because their old wires would short the cell's pins.
set margin [ord::microns_to_dbu 0.1]
set tile [ord::microns_to_dbu 2.0]
set tiles {}
foreach inst $placed {
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $cell x0 y0 x1 y1
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend tiles $tx,$ty $cell
    }
  }
}
set changed_set {}
foreach name $changed {
  dict set changed_set $name 1
}
set crossing {}
foreach net [signal_nets] {
  if {[dict exists $changed_set [$net getName]] || [$net getWire] eq "NULL"} continue
  set hit 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M1 M2}} continue
    set box [$guide getBox]
    set gx0 [$box xMin]
    set gy0 [$box yMin]
    set gx1 [$box xMax]
    set gy1 [$box yMax]
    for {set tx [expr {$gx0 / $tile}]} {$tx <= $gx1 / $tile && !$hit} {incr tx} {
      for {set ty [expr {$gy0 / $tile}]} {$ty <= $gy1 / $tile && !$hit} {incr ty} {
        if {![dict exists $tiles $tx,$ty]} continue
        foreach cell [dict get $tiles $tx,$ty] {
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
    odb::dbWire_destroy [$net getWire]
    lappend crossing [$net getName]
  }
}
utl::info FLW 995 "eco: [llength $crossing] crossing nets, untouched but with M1 or M2 guides over [llength $placed] new, moved or resized cells, their wires destroyed"

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# detailed route and fill
# The route runs in a session of its own on the database written here, so a
# failed attempt leaves this session's wires as they were. A pin without an
# access point (DRT-1231) stops the router; its net's wires are then destroyed
# as well and the route is repeated once.
if {[info exists ::env(PSA_ROUTE_THREADS)] && $::env(PSA_ROUTE_THREADS) ne ""} {
  set route_threads $::env(PSA_ROUTE_THREADS)
} else {
  set route_threads $::env(NUM_CORES)
}
utl::info FLW 985 "eco: detailed route on $route_threads threads"
set eco_odb $::env(OBJECTS_DIR)/6_0_eco.odb
set route_log $::env(OBJECTS_DIR)/6_0_eco_route.log
set route_result $::env(OBJECTS_DIR)/6_0_eco_route.txt
set route_script [join [list \
  [list set eco_odb $eco_odb] \
  [list set route_log $route_log] \
  [list set route_result $route_result] \
  [list proc wire_length {} [info body wire_length]]] \n]
append route_script {
  read_db $eco_odb
  set start [clock milliseconds]
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  if {!$failed} {
    set violations [drt::detailed_route_num_drvs]
    set length [wire_length]
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  set result [open $route_result w]
  puts $result "seconds $seconds"
  puts $result "failed $failed"
  if {!$failed} {
    puts $result "violations $violations"
    puts $result "length $length"
  }
  close $result
}

# The router rips up untouched nets to clear violations, and a pin of such a
# net can lack an access point (DRT-1231), one at a time: release 1.4's first
# build met two on scan_en and data pins of untouched flops. Each stop
# destroys that cell's nets and routes again, up to four times, before the
# whole block is routed again.
set access_attempts 4
set access {}
set full_route 0
set route_seconds 0.0
for {set attempt 1} {1} {incr attempt} {
  write_db $eco_odb
  file delete $route_result $route_log $::env(RESULTS_DIR)/6_1_fill.odb
  catch {child_session $route_threads $route_script}
  if {![file exists $route_result]} {
    utl::error FLW 984 "eco: detailed route attempt $attempt ended without a result"
  }
  set channel [open $route_result]
  set result [read $channel]
  close $channel
  set route_seconds [expr {$route_seconds + [dict get $result seconds]}]
  utl::info FLW 987 [format "eco: detailed route attempt %d took %.0f s" $attempt [dict get $result seconds]]
  if {![dict get $result failed]} break

  set channel [open $route_log]
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt <= $access_attempts && [llength $pins]} {
    # every net of the instance whose pin lost its access is routed again
    foreach {line inst_name term_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 984 "eco: detailed route attempt $attempt failed on $inst_name/$term_name, which names no cell"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend access [$net getName]
      }
      utl::warn FLW 986 "eco: $inst_name/$term_name has no access point (DRT-1231), the wires of its cell's nets are destroyed and the route repeated"
    }
  } elseif {$attempt <= $access_attempts + 1} {
    # A stop without a named pin, or one more after the last retry, ends the
    # incremental route:
    # every wire is destroyed and the block is routed again from its guides,
    # as release 1.0's stage did.
    set access {}
    foreach net [signal_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend access [$net getName]
      }
    }
    set full_route 1
    utl::warn FLW 986 "eco: detailed route attempt $attempt failed, every wire is destroyed and the block routed again"
  } else {
    utl::error FLW 984 "eco: detailed route attempt $attempt failed, see $route_log"
  }
}
set violations [dict get $result violations]
set length_after [dict get $result length]
set rerouted [llength [lsort -unique [concat $changed $crossing $access]]]

# timing on the routed result
set eco_spef $::env(OBJECTS_DIR)/6_1_fill.spef
file delete $eco_spef
child_session $::env(NUM_CORES) "
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  define_process_corner -ext_model_index 0 eco
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
"
if {![file exists $eco_spef]} {
  utl::error FLW 990 "eco: no parasitics extracted from 6_1_fill.odb"
}
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $eco_spef
}
set after [timing_figures]

# summary
utl::info FLW 996 "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, by master:"
dict for {master count} [lsort -stride 2 $added] {
  utl::info FLW 996 [format "eco:   %-24s %4d" $master $count]
}
utl::info FLW 997 [format "eco: %d cells resized, %d changed nets, %d crossing nets, %d rerouted nets, full route %d, detailed route %.0f s on %d threads, %d violations" \
  $resized [llength $changed] [llength $crossing] $rerouted $full_route $route_seconds $route_threads $violations]
utl::info FLW 998 [format "eco: wire length %.0f um before, %.0f um after" $length_before $length_after]
report_figures before $before
report_figures after $after

dict with after {
  set misses [expr {$setup < 0 || $hold < 0 || $slew_pins || $cap_pins || $clock_slew > 60.0}]
}
set report [open $::env(REPORTS_DIR)/eco_route.txt w]
puts $report "changed_nets [llength $changed]"
puts $report "crossing_nets [llength $crossing]"
puts $report "rerouted_nets $rerouted"
puts $report [format "route_seconds %.0f" $route_seconds]
puts $report "route_threads $route_threads"
puts $report "violations $violations"
puts $report "full_route $full_route"
puts $report "misses $misses"
close $report

# The stage fails on routing violations. A timing miss is left to sign-off,
# which judges it, and is only reported here.
if {$violations} {
  utl::error FLW 999 "eco: $violations routing violations left"
}
if {$misses} {
  utl::warn FLW 989 "eco: the result still misses sign-off's timing or slew limits"
}
