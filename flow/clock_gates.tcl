# clock gates at the leaves
# Each clock gate drives its registers directly, as a leaf buffer of the tree
# does, so that gated and ungated registers sit at the same depth. A gate
# whose registers are more than a leaf cluster, or spread wider, is cloned,
# one clone for each group of about equal size, and every gate is placed at
# the centre of its group. The clones share the gate's clock, enable and
# test enable.
set gate_block [ord::get_db_block]
set gate_group_size 12
set gate_group_diameter [ord::microns_to_dbu 40.0]

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split {x y iterm} entries across the longer side into count groups of
# nearly equal size, so that no gate is left with one or two registers.
proc gate_groups {entries count} {
  if {$count <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [gate_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The group count is the least that keeps every group within the leaf
# cluster size, and one more while a group is wider than the diameter and
# the groups keep three registers or more. A group wider than twice the
# diameter is split further, since one gate cannot drive it in time.
proc group_count {entries size diameter} {
  set count [expr {([llength $entries] + $size - 1) / $size}]
  while {$count < [llength $entries]} {
    set widest 0
    foreach group [gate_groups $entries $count] {
      set xs [lmap entry $group {lindex $entry 0}]
      set ys [lmap entry $group {lindex $entry 1}]
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    if {$widest <= $diameter || ($widest <= 2 * $diameter && $count + 1 > [llength $entries] / 6)} break
    incr count
  }
  return $count
}

# The drive follows the load, registers and wire, so that every gate takes
# about 35 to 40 ps at SS from its clock pin to its registers. The load is
# 0.7 fF a register and 0.18 fF a micron of the group's half perimeter.
proc gate_master {group} {
  set xs [lmap entry $group {lindex $entry 0}]
  set ys [lmap entry $group {lindex $entry 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {0.7 * [llength $group] + 0.18 * $span}]
  set name [expr {$load <= 4.0 ? "ICGx1_ASAP7_75t_L" : ($load <= 8.0 ? "ICGx2_ASAP7_75t_L" : ($load <= 12.0 ? "ICGx3_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"))}]
  return [[ord::get_db] findMaster $name]
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [ord::microns_to_dbu 0.27]
  set site_width [ord::microns_to_dbu 0.054]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates [lmap inst [$gate_block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set inst
}]
set clones 0
set kept 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set entries {}
  set other 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
      incr other
      continue
    }
    lappend entries [list {*}[sink_location $iterm] $iterm]
  }
  if {$other || ![llength $entries]} {
    utl::warn FLW 925 "clock gates: [$gate getName] drives $other pins other than register clocks and stays as it is"
    incr kept
    continue
  }

  set index 0
  foreach group [gate_groups $entries [group_count $entries $gate_group_size $gate_group_diameter]] {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 0]
      incr y [lindex $entry 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      $gate swapMaster [gate_master $group]
      place_near $gate $x $y
    } else {
      set clone [odb::dbInst_create $gate_block [gate_master $group] "[$gate getName]_leaf_$index"]
      set net [odb::dbNet_create $gate_block "[$gated getName]_leaf_$index"]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      place_near $clone $x $y
      incr clones
    }
    incr index
  }
}
utl::info FLW 926 "clock gates: [llength $gates] gates, $clones clones added, $kept kept as they were"
