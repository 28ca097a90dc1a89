# Release 1.4.1 in metal and vias alone, on release 1.4's routed database:
# EVENTS cleared by counter, and ID's revision byte from 0x31 to 0x32.
# No cell is added, removed, moved or resized; the logic is made of spare
# cells, reconnected from their tie nets.
source $::env(PLATFORM_TCL)

set start $::env(PSA_START_ODB)

proc child_session {threads script} {
  exec [info nameofexecutable] -no_init -no_splash -threads $threads << $script >@ stdout 2>@ stderr
}

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "metal: no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# cells and pins, with every wire and connection as it was
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]

# The incremental global route starts before the first edit, so that it
# routes every net that the edits change. It gets no capacity on M5 to M7, so
# the change's guides, and the detailed router's wires, stay below M5 and the
# masks above M4 are unchanged.
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

# the EVENTS clear and the loads of each counter
# The clear reaches the four counter modules and the count gate's enable,
# through any buffers that repair added. Loads inside counter k take its own
# clear; the enable keeps the shared one, so a write opens the gate as before.
set clear_root [find_net u_regs.u_events.clear]
set clear_nets [list $clear_root]
set counter_loads {}
for {set i 0} {$i < [llength $clear_nets]} {incr i} {
  set net [lindex $clear_nets $i]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {g_counter\\\[(\d)\\\]\.u_counter/} $name -> counter]} {
      dict lappend counter_loads $counter $iterm
    } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend clear_nets [[$inst findITerm Y] getNet]
    }
  }
}
for {set counter 0} {$counter < 4} {incr counter} {
  if {![dict exists $counter_loads $counter]} {
    utl::error FLW 961 "metal: no clear load found in counter $counter"
  }
  utl::info FLW 962 "metal: counter $counter takes the clear at [llength [dict get $counter_loads $counter]] pins"
}

# the held write data, bits 3:0
# The register port's holding flops are scan flops with QN only, so each net
# carries the bit inverted.
set data_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set found ""
  foreach inst [$block getInsts] {
    if {[string first "u_reg_if.hold_write_data\\\[$bit\\\]" [$inst getName]] == 0} {
      set found $inst
    }
  }
  if {$found eq "" || [$found findITerm QN] eq "NULL" || [$found findITerm Q] ne "NULL"} {
    utl::error FLW 963 "metal: no QN-only holding flop for write data bit $bit"
  }
  lappend data_n [[$found findITerm QN] getNet]
}

# spare clusters
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
set used {}
set spare_report {}

# The free spare of a kind nearest to a point.
proc take_spare {kind x y label} {
  global clusters used spare_report
  set best ""
  set best_distance 1e9
  dict for {cluster members} $clusters {
    foreach member $members {
      lassign $member member_kind inst
      if {$member_kind ne $kind || [dict exists $used [$inst getName]]} continue
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "metal: no free spare $kind for $label"
  }
  dict set used [$best getName] 1
  lassign [centre $best] cx cy
  lappend spare_report [list [$best getName] [[$best getMaster] getName] $label \
    [format %.2f $cx] [format %.2f $cy] [format %.2f $best_distance]]
  return $best
}

# A spare's pin leaves its tie net for a net of the change. dont_touch is
# lifted for the connection and set again.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 965 "metal: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# where the logic goes: among the counters' clear loads
set xs {}
set ys {}
dict for {counter loads} $counter_loads {
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
utl::info FLW 966 [format "metal: the counters' clear loads centre on %.1f %.1f um" $x $y]

# spare tie nets lose their pins as spares are joined; dont_touch is lifted
# on them for the change and set again after
set tie_nets {}
foreach net [$block getNets] {
  if {[string match "spare_c*_tie*_net" [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

# any of bits 3:0 set, from the inverted bits
set any_low [new_net eco_write_any_low]
set cell [take_spare nand2 $x $y "bits 1:0 set"]
join_pin $cell A [lindex $data_n 0]
join_pin $cell B [lindex $data_n 1]
join_pin $cell Y $any_low

set any_high [new_net eco_write_any_high]
set cell [take_spare nand2 $x $y "bits 3:2 set"]
join_pin $cell A [lindex $data_n 2]
join_pin $cell B [lindex $data_n 3]
join_pin $cell Y $any_high

set zero [new_net eco_write_zero]
set cell [take_spare nor2 $x $y "bits 3:0 zero"]
join_pin $cell A $any_low
join_pin $cell B $any_high
join_pin $cell Y $zero

set nonzero [new_net eco_write_nonzero]
set cell [take_spare inv $x $y "bits 3:0 not zero"]
join_pin $cell A $zero
join_pin $cell Y $nonzero

set clear_n [new_net eco_clear_n]
set cell [take_spare inv $x $y "clear inverted"]
join_pin $cell A $clear_root
join_pin $cell Y $clear_n

# counter k clears on a write whose bits 3:0 are zero or whose bit k is set:
# clear_k = clear & (zero | bit k) = AOI21(nonzero, bit k inverted, clear inverted)
dict for {counter loads} $counter_loads {
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] lx ly
    set cx [expr {$cx + $lx / [llength $loads]}]
    set cy [expr {$cy + $ly / [llength $loads]}]
  }
  set clear_k [new_net "eco_clear_$counter"]
  set cell [take_spare aoi21 $cx $cy "clear of counter $counter"]
  join_pin $cell A1 $nonzero
  join_pin $cell A2 [lindex $data_n $counter]
  join_pin $cell B $clear_n
  join_pin $cell Y $clear_k
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clear_k
  }
}

foreach net $tie_nets {
  $net setDoNotTouch 1
}

# revision byte 0x31 to 0x32
# Bit 0 moves from its high tie cell to its low one, bit 1 the other way.
# The cell that no longer drives the bit is left open.
foreach {bit from to} {0 u_high u_low 1 u_low u_high} {
  set prefix "u_regs.u_revision.g_bit\\\[$bit\\\]"
  set from_cell [$block findInst "$prefix.$from"]
  set to_cell [$block findInst "$prefix.$to"]
  if {$from_cell eq "NULL" || $to_cell eq "NULL"} {
    utl::error FLW 967 "metal: revision bit $bit has no tie pair"
  }
  set from_pin [lindex [lmap iterm [$from_cell getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
  set to_pin [lindex [lmap iterm [$to_cell getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
  set bit_net [$from_pin getNet]
  set open_net [$to_pin getNet]
  join_pin $from_cell [[$from_pin getMTerm] getName] NULL
  join_pin $to_cell [[$to_pin getMTerm] getName] $bit_net
  join_pin $from_cell [[$from_pin getMTerm] getName] $open_net
  utl::info FLW 968 "metal: revision bit $bit now from [$to_cell getName] on [$bit_net getName]"
}

# nothing placed may differ
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    utl::error FLW 969 "metal: cell $name differs from the start"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 969 "metal: the cell count differs from the start"
}

# changed nets
set changed {}
set pins_after [net_pins]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    lappend changed $name
  }
}
utl::info FLW 970 "metal: [llength $changed] nets changed: [join [lsort $changed] {, }]"
foreach entry $spare_report {
  utl::info FLW 973 "metal: [join $entry {  }]"
}

# PSA_METAL_CONNECT_ONLY stops here, to try the connections on any database
if {[info exists ::env(PSA_METAL_CONNECT_ONLY)]} {
  exit 0
}

# route the changed nets on M1 to M4
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt
# Every changed net with two pins or more must have guides on M1 to M4 alone
# that reach each of its cells.
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set boxes {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 4} {
      utl::error FLW 971 "metal: net $name has a guide on [[$guide getLayer] getName]"
    }
    lappend boxes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set reached 0
    foreach box $boxes {
      if {[$box xMin] <= [$cell xMax] && [$box xMax] >= [$cell xMin] &&
          [$box yMin] <= [$cell yMax] && [$box yMax] >= [$cell yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      utl::error FLW 971 "metal: no guide of net $name reaches [[$iterm getInst] getName]"
    }
  }
}
utl::info FLW 971 "metal: guides of the changed nets on M1 to M4, reaching every cell"

# The route runs in a session of its own on the database written here. The
# router can rip up an untouched net whose pin has no access point
# (DRT-1231); that pin's net then loses its wires and the route is
# repeated, at most four times. Only that net is routed again, so that the
# cell's clock keeps its wires.
set metal_odb $::env(OBJECTS_DIR)/6_0_metal.odb
set route_threads $::env(NUM_CORES)
set route_result $::env(OBJECTS_DIR)/6_0_metal_route.txt
set route_log $::env(OBJECTS_DIR)/6_0_metal_route.log
set route_script [join [list \
  [list set metal_odb $metal_odb] \
  [list set route_log $route_log] \
  [list set route_result $route_result]] \n]
append route_script {
  read_db $metal_odb
  set start [clock milliseconds]
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1]}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set result [open $route_result w]
  puts $result "seconds $seconds"
  puts $result "failed $failed"
  if {!$failed} {
    puts $result "violations [drt::detailed_route_num_drvs]"
    global_connect
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  close $result
}
set access {}
set route_seconds 0.0
for {set attempt 1} {1} {incr attempt} {
  write_db $metal_odb
  file delete $route_result $route_log $::env(RESULTS_DIR)/6_1_fill.odb
  catch {child_session $route_threads $route_script}
  if {![file exists $route_result]} {
    utl::error FLW 972 "metal: detailed route attempt $attempt ended without a result"
  }
  set channel [open $route_result]
  set result [read $channel]
  close $channel
  set route_seconds [expr {$route_seconds + [dict get $result seconds]}]
  utl::info FLW 976 [format "metal: detailed route attempt %d took %.0f s" $attempt [dict get $result seconds]]
  if {![dict get $result failed]} break

  set channel [open $route_log]
  set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt > 4 || ![llength $pins]} {
    utl::error FLW 972 "metal: detailed route attempt $attempt failed, see $route_log"
  }
  foreach {line inst_name term_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 972 "metal: detailed route failed on $inst_name/$term_name, which names no cell"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ne "NULL"} {
      lappend access [$net getName]
    }
    utl::warn FLW 977 "metal: $inst_name/$term_name has no access point (DRT-1231), the wires of its net are destroyed and the route repeated"
  }
}
set violations [dict get $result violations]

# report
set report [open $::env(REPORTS_DIR)/metal.txt w]
puts $report "changed_nets [llength $changed]"
puts $report "access_nets [llength [lsort -unique $access]]"
puts $report [format "route_seconds %.0f" $route_seconds]
puts $report "route_threads $route_threads"
puts $report "violations $violations"
puts $report "spare\tmaster\tfunction\tx_um\ty_um\tdistance_um"
foreach entry $spare_report {
  puts $report [join $entry "\t"]
}
close $report
utl::info FLW 974 [format "metal: %d nets changed, %d more routed again for pin access, detailed route %.0f s on %d threads, %d violations" \
  [llength $changed] [llength [lsort -unique $access]] $route_seconds $route_threads $violations]
if {$violations} {
  utl::error FLW 975 "metal: $violations routing violations left"
}
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
