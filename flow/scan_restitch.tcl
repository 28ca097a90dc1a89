# scan chains in clock leaf order, latest leaf first
# The chains were stitched after global placement, before the tree existed,
# so neighbouring flops often sat on different leaves and their links needed
# hold buffers (about 4,500 in run 06). Each chain keeps its flops and its
# ports, and is stitched again leaf by leaf: flops that share a leaf net follow
# one another. The leaves follow in falling order of clock arrival, in bands
# of 6 ps taken nearest first, so a link from one leaf to the next is launched
# by the later clock and captured by the earlier one, or by one at most a
# band later, and needs no hold buffer.
source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set arrival_band 6.0
estimate_parasitics -placement

proc leaf_arrival {insts} {
  set values {}
  foreach inst $insts {
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "NaN"} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc nearest {items here} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach item $items {
    lassign [lindex $item 0] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# the flop or port that feeds a scan input, across buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_scan_flop $driver]} {
      return [list flop $driver]
    }
    if {![string match "BUF*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# chains as they stand
set successor {}
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "scan restitch: [$inst getName] has no scan input"
  }
  set source [scan_source $net]
  if {$source eq ""} {
    utl::error FLW 971 "scan restitch: no flop or port feeds [$inst getName] SI"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads [$object getName] $inst
  } else {
    dict set successor [$object getName] $inst
  }
}

set chains 8
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  set inst [dict get $heads "scan_in\[$chain\]"]
  while {1} {
    lappend members $inst
    if {![dict exists $successor [$inst getName]]} break
    set inst [dict get $successor [$inst getName]]
  }
  set last_before [lindex $members end]

  # leaf groups in a serpentine of 11 um bands, flops nearest first within each
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set bands {}
  dict for {leaf insts} $groups {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set location [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    dict lappend bands [expr {int(floor([leaf_arrival $insts] / $arrival_band))}] [list $location $leaf]
  }
  set order {}
  set here [centre [lindex $members 0]]
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set leaves [dict get $bands $band]
    while {[llength $leaves]} {
      set pick [nearest $leaves $here]
      set left [lmap inst [dict get $groups [lindex [lindex $leaves $pick] 1]] {list [centre $inst] $inst}]
      set leaves [lreplace $leaves $pick $pick]
      while {[llength $left]} {
        set best [nearest $left $here]
        set inst [lindex [lindex $left $best] 1]
        lappend order $inst
        set here [centre $inst]
        set left [lreplace $left $best $best]
      }
    }
  }
  set order [keep_synchronizers $order]
  set last [llength $order]
  while {[first_stage [lindex $order [incr last -1]]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  if {[llength $order] != [llength $members]} {
    utl::error FLW 972 "scan restitch: chain $chain lost flops ([llength $members] before, [llength $order] after)"
  }

  # stitch again from the port
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first_si [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [expr {$inst eq [lindex $order 0] ? $first_si : $previous}]
    set previous [output_net $inst]
  }
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  lassign [[lindex $order end] getLocation] x y
  $out_buffer setLocation $x $y
  incr total [llength $order]
}

# buffers left driving nothing, spares (dont_touch) aside
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}
utl::info FLW 973 "scan restitch: $total flops in $chains chains stitched by leaf, $removed idle buffers removed"
detailed_placement
