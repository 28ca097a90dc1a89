source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/scan_common.tcl
package require json

set start $::env(PSA_START_ODB)
set patch [json::json2dict [read [open $::env(PSA_PATCH)]]]
set prefix events_

# libraries and corners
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

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The released parasitics serve every unchanged net. New and changed nets keep
# their placement estimates until the block is extracted again.
estimate_parasitics -placement
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $::env(PSA_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)

# Cells and nets made through the database leave the estimates stale, so they
# are estimated and the released parasitics read again before each repair.
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(PSA_START_SPEF)
  }
}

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

set before [timing_figures]
report_figures before $before
set pins_before [net_pins]
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# fillers
# Every filler is recorded and removed, so that the new cells can be legalized.
# Those that the new cells leave free are put back under their own names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# new nets and cells
# The database writes the brackets of flattened names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reg - net {
      set pin [lindex [split $reference :] end]
      set inst_name [join [lrange [split $reference :] 1 end-1] :]
      set inst [$block findInst [db_name $inst_name]]
      if {$inst eq "NULL"} {
        utl::error FLW 880 "events: no instance $inst_name in the released database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$kind eq "net"} {
          utl::error FLW 881 "events: $inst_name/$pin has no net"
        }
        set net [odb::dbNet_create $block "${::prefix}[$inst getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  return ""
}

set new_insts {}
set clock_pins {}
set scan_enable_pins {}
set new_flops {}
foreach cell [dict get $patch cells] {
  set master_name [dict get $cell master]
  set register [expr {[dict get $cell register] eq "true" || [dict get $cell register] == 1}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 882 "events: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  lappend new_insts $inst
  if {[string match "SDFH*" $master_name]} {
    lappend new_flops $inst
  }
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 883 "events: $master_name has no pin $pin"
    }
    switch -glob $reference {
      clock:* { lappend clock_pins $iterm }
      scan_en { lappend scan_enable_pins $iterm }
      const:* { utl::error FLW 884 "events: constant at [dict get $cell name]/$pin" }
      port:* { utl::error FLW 885 "events: port input at [dict get $cell name]/$pin" }
      default { $iterm connect [reference_net $reference] }
    }
  }
  if {[string match "SDFH*" $master_name]} {
    lappend scan_enable_pins [$inst findITerm SE]
  }
}
foreach entry [dict get $patch rewire] {
  set inst [$block findInst [db_name [dict get $entry inst]]]
  set iterm [$inst findITerm [dict get $entry pin]]
  $iterm disconnect
  $iterm connect [reference_net [dict get $entry net]]
}
utl::info FLW 870 "events: [llength $new_insts] cells created, [llength $new_flops] of them scan flops, [llength [dict get $patch rewire]] pins rewired"

# starting places
# Each new cell starts at the mean place of the start cells that it connects to,
# and cells that connect only to new cells at the mean of their neighbours.
set anchor {}
set neighbours {}
foreach inst $new_insts {
  set points {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $start_insts [$other_inst getName]]} {
        # a high-fanout net pulls towards its driver only
        if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} continue
        lappend points [location_um $other_inst]
      } else {
        lappend linked $other_inst
      }
    }
  }
  dict set anchor $inst $points
  dict set neighbours $inst $linked
}
set place {}
foreach inst $new_insts {
  set points [dict get $anchor $inst]
  if {[llength $points]} {
    set x 0.0; set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $new_insts {
    set points [dict get $anchor $inst]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $place $other]} {
        lappend points [dict get $place $other]
      }
    }
    if {![llength $points]} continue
    set x 0.0; set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}
foreach inst $new_insts {
  if {![dict exists $place $inst]} {
    utl::error FLW 886 "events: no place for [$inst getName]"
  }
  lassign [dict get $place $inst] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Start cells are locked, so legalization moves only the new ones.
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
legalize

# clock
# Every new clock pin, the clock gate's too, hangs on the nearest ungated
# core_clk leaf. A gate one level up, on the net that feeds the leaf buffers
# (21 of them), slowed that whole branch, which launches the registered reset
# into the formatter's clock gates, the block's worst setup path (run 10a:
# setup at SS from +9.8 to +0.8 ps once routed), and the gate's input slew
# there (76 ps at SS) made it as slow as a leaf buffer and the gate together.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $start_insts [$inst getName]] && [string match "SDFH*" [[$inst getMaster] getName]]
        && ![string match "u_reg_if.*" [$inst getName]] && ![string match "u_cfg_rst_sync.*" [$inst getName]]} {
      lappend sinks [location_um $inst]
    }
  }
  if {[llength $sinks] < 4} continue
  set x 0.0; set y 0.0
  foreach point $sinks { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  dict set leaves $net [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
proc nearest_leaf {point} {
  set best ""
  set best_distance 1e9
  dict for {net centre} $::leaves {
    set d [distance $point $centre]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set leaf [nearest_leaf [location_um $inst]]
  $iterm connect $leaf
  utl::info FLW 872 "events: [$inst getName] clocked from leaf [$leaf getName]"
}

# the gate's own leaves
# The gated registers are split into clusters of at most 12 by place, each
# behind a buffer of its own, as the tree builder's leaves are (run 09: one
# BUFx4 for all 32 gave 70 ps of clock slew once routed, against 60 allowed).
refresh_parasitics
proc clusters {points size} {
  set count [llength $points]
  set k [expr {($count + $size - 1) / $size}]
  set order [lsort -real -index 0 [lmap point $points {list [lindex $point 0] [lindex $point 1]}]]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $order [expr {int(($i + 0.5) * $count / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $k {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance 1e9
      for {set i 0} {$i < $k} {incr i} {
        set d [distance $point [lindex $centres $i]]
        if {$d < $best_distance} { set best $i; set best_distance $d }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres [lmap group $members {
      if {![llength $group]} continue
      set x 0.0; set y 0.0
      foreach i $group { set x [expr {$x + [lindex $points $i 0]}]; set y [expr {$y + [lindex $points $i 1]}] }
      list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    }]
    set k [llength $centres]
  }
  set groups {}
  set i 0
  foreach group $members {
    if {[llength $group]} {
      lappend groups [list $group [lindex $centres $i]]
      incr i
    }
  }
  return $groups
}
foreach inst $new_insts {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set loads {}
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend points [location_um [$iterm getInst]]
  }
  set groups [clusters $points 12]
  foreach entry $groups {
    lassign $entry group centre
    set pins [lmap i $group {lindex $loads $i}]
    insert_buffer -net [sta::find_net [$gated getName]] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location $centre -buffer_name ${prefix}clock_buffer_ -net_name ${prefix}clock_leaf_
  }
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend new_insts $buffer
    }
  }
  utl::info FLW 873 "events: [llength $loads] pins behind [$inst getName] on [llength $groups] buffers of [join [lmap entry $groups {llength [lindex $entry 0]}] {, }] pins"
}

# scan enable from the nearest scan_en tree leaf
set enable_leaves {}
foreach net [$block getNets] {
  set se 0
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SE" && [dict exists $start_insts [[$iterm getInst] getName]]} {
      incr se
      lappend points [location_um [$iterm getInst]]
    }
  }
  if {$se < 4} continue
  set x 0.0; set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  dict set enable_leaves $net [list [expr {$x / $se}] [expr {$y / $se}] $se]
}
set enable_added {}
foreach iterm $scan_enable_pins {
  set point [location_um [$iterm getInst]]
  set best ""
  set best_distance 1e9
  dict for {net centre} $enable_leaves {
    set d [distance $point [lrange $centre 0 1]]
    if {$d < $best_distance} { set best $net; set best_distance $d }
  }
  $iterm connect $best
  dict incr enable_added [$best getName]
}
dict for {net count} $enable_added {
  utl::info FLW 874 "events: $count scan enable pins on $net"
}

# scan chain
# The new flops form one segment, ordered from the nearest, and the segment is
# put into the core_clk chain link whose ends lie nearest to it. A link that
# leaves a synchronizer's first stage is never broken.
proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[is_scan_flop $driver]} { return [list flop $driver] }
    if {![string match "BUF*" [[$driver getMaster] getName]] && ![string match "HB*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![dict exists $start_insts [$inst getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    utl::error FLW 875 "events: no flop or port feeds [$inst getName] SI"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads [$object getName] $inst
  } else {
    dict set successor [$object getName] [list $inst [$object getName]]
  }
}
set chain_of {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set inst [dict get $heads "scan_in\[$chain\]"]
  set length 0
  while {1} {
    dict set chain_of [$inst getName] $chain
    incr length
    if {![dict exists $successor [$inst getName]]} break
    set inst [lindex [dict get $successor [$inst getName]] 0]
  }
  dict set lengths $chain $length
}
set x 0.0; set y 0.0
foreach inst $new_flops {
  lassign [location_um $inst] px py
  set x [expr {$x + $px}]; set y [expr {$y + $py}]
}
set segment_centre [list [expr {$x / [llength $new_flops]}] [expr {$y / [llength $new_flops]}]]
set best ""
set best_distance 1e9
dict for {source entry} $successor {
  lassign $entry target
  set source_inst [$block findInst $source]
  if {[dict get $chain_of [$target getName]] == 0 || [first_stage $source_inst]} continue
  set d [expr {[distance [location_um $source_inst] $segment_centre] + [distance [location_um $target] $segment_centre]}]
  if {$d < $best_distance} {
    set best [list $source_inst $target]
    set best_distance $d
  }
}
lassign $best link_source link_target

# The flops on ungated leaves come first and those behind the clock gate
# last, each group ordered from the nearest, so that one link only runs from
# an early clock into the gated counters, which are clocked about 90 ps
# later (run 10a: hold at SS -26.9 and -12.5 ps on two such links, which the
# estimates before routing did not show). That link gets three buffers of
# delay, about 50 ps at SS, and the link out of the counters runs from the
# late clock to an early one, which favours hold.
proc nearest_order {point remaining} {
  set order {}
  while {[llength $remaining]} {
    set nearest ""
    set nearest_distance 1e9
    foreach inst $remaining {
      set d [distance $point [location_um $inst]]
      if {$d < $nearest_distance} { set nearest $inst; set nearest_distance $d }
    }
    lappend order $nearest
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    set point [location_um $nearest]
  }
  return $order
}
set early_flops {}
set gated_flops {}
foreach inst $new_flops {
  if {[ungated [[$inst findITerm CLK] getNet]]} {
    lappend early_flops $inst
  } else {
    lappend gated_flops $inst
  }
}
set order [nearest_order [location_um $link_source] $early_flops]
set point [location_um [expr {[llength $order] ? [lindex $order end] : $link_source}]]
set order [concat $order [nearest_order $point $gated_flops]]
set target_si [$link_target findITerm SI]
set link_net [$target_si getNet]
[[lindex $order 0] findITerm SI] connect $link_net
for {set index 1} {$index < [llength $order]} {incr index} {
  [[lindex $order $index] findITerm SI] connect [output_net [lindex $order [expr {$index - 1}]]]
}
$target_si disconnect
$target_si connect [output_net [lindex $order end]]
if {[llength $gated_flops]} {
  set first_gated [lindex $gated_flops 0]
  foreach inst $order {
    if {[lsearch -exact $gated_flops $inst] >= 0} { set first_gated $inst; break }
  }
  set si [$first_gated findITerm SI]
  set net [$si getNet]
  $si disconnect
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  lassign [$first_gated getLocation] fx fy
  for {set index 0} {$index < 3} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}scan_delay_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}scan_delay_net_$index"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
  }
  $si connect $net
  utl::info FLW 860 "events: [llength $early_flops] flops on early leaves first, [llength $gated_flops] gated flops last, three delay buffers into [$first_gated getName] SI"
}
set chain [dict get $chain_of [$link_target getName]]
utl::info FLW 876 "events: [llength $order] scan flops between [$link_source getName] and [$link_target getName] in chain $chain, now [expr {[dict get $lengths $chain] + [llength $order]}] flops long"
foreach chain [lsort -integer [dict keys $lengths]] {
  utl::info FLW 877 "events: chain $chain holds [dict get $lengths $chain] start flops"
}

legalize
refresh_parasitics
report_figures placed [timing_figures]

# repair
# Each start net that feeds new cells reaches them through a buffer of its
# own, so that the start net gains one load. The buffer stands a fifth of the
# way from the driver to its loads, so that the start net gains little wire
# (run 09: a buffer among the loads cost a reset net to a formatter clock
# gate 13 ps, and that path missed setup at SS by 3 ps). The resizer may then
# buffer new nets, and leaves start cells at their sizes.
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [string match "${prefix}*" [$net getName]]} continue
  if {[string match "scan_en*" [$net getName]]} continue
  set loads {}
  set driver_new 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start_insts [$inst getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver_new 1
    } elseif {[[$iterm getMTerm] getName] ni {SI CLK}} {
      lappend loads $iterm
    }
  }
  if {$driver_new || [llength $loads] < 2} continue
  set x 0.0; set y 0.0
  foreach iterm $loads {
    lassign [location_um [$iterm getInst]] px py
    set x [expr {$x + $px}]; set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [location_um [$iterm getInst]] dx dy
      set x [expr {$dx + 0.2 * ($x - $dx)}]
      set y [expr {$dy + 0.2 * ($y - $dy)}]
    }
  }
  set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list $x $y] \
    -buffer_name ${prefix}branch_buffer_ -net_name ${prefix}branch_net_
  incr buffered
}
utl::info FLW 864 "events: $buffered start nets reach their new loads through a buffer"
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
  }
}
legalize
refresh_parasitics
report_figures buffered [timing_figures]
report_check_types -max_slew -violators

# Start cells are held at their sizes through setup repair: only new cells are
# resized there. Slew and hold repair run free, since slew repair then stops
# on a start net (RSZ-3006, buffering before held loads); neither resized a
# start cell in run 09, and the summary below fails the stage if one is.
set start_cells {}
dict for {name entry} $start_insts {
  set cell [sta::find_instance $name]
  if {$cell ne "NULL" && $cell ne ""} {
    lappend start_cells $cell
  }
}

proc repair {hold_margin} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -hold -hold_margin $hold_margin
  if {[dict get [timing_figures] setup] < 5.0} {
    set_dont_touch $::start_cells
    if {[catch {repair_timing -setup -setup_margin 5} message]} {
      utl::warn FLW 862 "events: setup repair with [llength $::start_cells] start cells held stopped: $message"
    }
    unset_dont_touch $::start_cells
  }
}
# The gated counters' clock runs about 160 ps behind the other registers once
# routed (leaf, gate and cluster buffer), and the estimates before routing
# see too little of it: run 10b missed hold by up to 13.5 ps at SS and 11.5 ps
# at FF on counter inputs that the repair here had at +10 ps. So hold is
# repaired against 40 ps more uncertainty at the counters' clock pins (48 ps
# in all), which is taken off again before the constraints are written.
set gated_clock_pins {}
foreach inst $new_flops {
  if {![ungated [[$inst findITerm CLK] getNet]]} {
    lappend gated_clock_pins [sta::find_pin "[$inst getName]/CLK"]
  }
}
set_clock_uncertainty -hold 48 $gated_clock_pins
report_figures "with the counters' hold uncertainty" [timing_figures]
repair $::env(HOLD_SLACK_MARGIN)
unset_clock_uncertainty -hold $gated_clock_pins
legalize
check_placement -verbose
report_figures repaired [timing_figures]

proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The nets of the given cells' sites: new cells sit where fillers were, under
# wires of untouched nets that crossed the fillers on M1 and M2. Those nets are
# found by their route guides over a new cell and routed again from the guides,
# since leaving their wires made thousands of shorts that the router's repair
# passes did not clear (more after its second pass than after its first).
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

# One routing round: the nets whose pins changed since the last round, and the
# untouched nets over the cells placed in it, lose their wires and are routed
# again. A pin of an untouched net can lose its access point (DRT-1231). Its
# net's wires are then destroyed as well and the route runs again, at most
# three times.
set rerouted {}
set changed_all {}
set crossing_all {}
set route_seconds 0
proc route_round {round pins_before placed} {
  set block [ord::get_db_block]
  set changed {}
  set pins_after [net_pins]
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      lappend changed $name
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_events_$round.rpt
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 878 "events: round $round, [llength $changed] nets with changed pins, their wires destroyed"
  set crossing [nets_over $placed $changed]
  foreach name $crossing {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  utl::info FLW 863 "events: round $round, [llength $crossing] untouched nets with M1 or M2 guides over a cell placed in it, their wires destroyed"
  lappend ::changed_all {*}$changed
  lappend ::crossing_all {*}$crossing
  lappend ::rerouted {*}$changed {*}$crossing

  set_thread_count $::env(PSA_ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    set start_time [clock seconds]
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/6_events_drc_$round.rpt -verbose 1
    } message]
    set seconds [expr {[clock seconds] - $start_time}]
    incr ::route_seconds $seconds
    utl::info FLW 879 "events: round $round, detailed route attempt $attempt took $seconds s"
    if {!$failed} break
    if {$attempt >= 3 || ![regexp {DRT-1231\]? Pin (\S+)/(\w+) does not have access point} $message -> pin_inst pin_name]} {
      utl::error FLW 869 "events: detailed route stopped: $message"
    }
    set net [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
    utl::warn FLW 868 "events: $pin_inst/$pin_name has no access point; the wires of [$net getName] are destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::rerouted [$net getName]
  }
  set_thread_count $::env(NUM_CORES)
  return [drt::detailed_route_num_drvs]
}

# Extracted timing: OpenRCX's parasitics for every net at every corner.
define_process_corner -ext_model_index 0 events
set events_spef $::env(OBJECTS_DIR)/6_1_fill.spef
proc extracted_figures {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::events_spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::events_spef
  }
  set figures [timing_figures]
  report_figures $label $figures
  return $figures
}
set violations [route_round 1 $pins_before [new_cells]]

# No repair follows on the extracted parasitics: a second round in this
# session (repair, then an incremental global route of the detailed-routed
# block) stopped with signal 11 (run 10a), on wires that the extraction before
# it had rewritten. The figures after fill are reported, and sign-off judges
# the result.
set changed [lsort -unique $changed_all]
set crossing [lsort -unique $crossing_all]

# fill
# The routed database is kept first, since fill is the last step that can
# fail. Fillers made through the database are not seen by filler_placement, so
# the block is filled again. Filler names follow row and site (FILLER_row_site),
# so every gap that no new cell touched gets back the same fillers.
write_db $::env(RESULTS_DIR)/6_0_routed.odb
filler_placement $::env(FILL_CELLS)
set displaced {}
foreach entry $fillers {
  lassign $entry name master_name location
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne $location} {
    lappend displaced $name
  }
}
set restored [expr {[llength $fillers] - [llength $displaced]}]
check_placement
global_connect
utl::info FLW 867 "events: $restored fillers as before, [llength $displaced] not (their sites taken or split)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extracted timing comes only after the database is written: extract_parasitics
# rewrites every wire that it reads and drops the router's patch shapes, and
# run 10e, which extracted before writing, left 24,022 router markers and
# 29,103 rewritten nets in its database (the base flow's ECO stage had met
# the same trap and extracts after writing as well).
set after [extracted_figures "routed, filled, extracted"]

# summary
set added {}
set moved {}
set resized {}
set removed {}
set displaced_set {}
foreach name $displaced {
  dict set displaced_set $name 1
}
dict for {name entry} $start_insts {
  if {[dict exists $displaced_set $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $entry master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
utl::info FLW 896 "events: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, by master:"
dict for {master count} [lsort -stride 2 $added] {
  utl::info FLW 896 [format "events:   %-28s %4d" $master $count]
}
set removed_logic $removed
utl::info FLW 897 "events: [llength $moved] start cells moved, [llength $resized] resized, [llength $removed] removed, besides [llength $displaced] fillers"
set rerouted [lsort -unique $rerouted]
utl::info FLW 898 "events: [llength $rerouted] nets routed again: [llength $changed] changed, [llength $crossing] under new cells, [expr {[llength $rerouted] - [llength [lsort -unique [concat $changed $crossing]]]}] for pin access; detailed route $route_seconds s"
report_figures before $before
report_figures after $after

if {$violations} {
  utl::error FLW 899 "events: $violations routing violations left"
}
if {[llength $moved] || [llength $resized] || [llength $removed_logic]} {
  utl::error FLW 866 "events: start cells changed: moved [lrange $moved 0 9], resized [lrange $resized 0 9], removed [lrange $removed_logic 0 9]"
}
dict with after {
  if {$setup < 0 || $hold < 0 || $hold_slow < 0 || $slew_pins || $cap_pins || $clock_slew > 60.0} {
    utl::warn FLW 865 "events: the result still misses sign-off's timing or slew limits"
  }
}
