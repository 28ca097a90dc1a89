global block
set block [ord::get_db_block]
set chains 8
source $::env(FLOW_DIR)/scan_common.tcl

# clock of each scan flop
# Walk back from the clock pin through clock gates and buffers to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set by_clock {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk cfg_clk}} {
    utl::error FLW 930 "scan: [$inst getName] is clocked from '$port'"
  }
  dict lappend by_clock $port $inst
}


# Order a group west to east in bands of four rows, alternating direction, so
# that each link is short.
proc serpentine {insts} {
  set band [ord::microns_to_dbu 1.08]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Chains 1 to 7 split the core_clk flops into columns of equal count.
proc columns {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set groups {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

set groups [list [dict get $by_clock cfg_clk]]
lappend groups {*}[columns [dict get $by_clock core_clk] [expr {$chains - 1}]]

# stitch
# SDFH has only QN, so every link inverts. A synchronizer's first stage never
# ends a chain.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [keep_synchronizers [serpentine [lindex $groups $chain]]]
  set last [llength $order]
  while {[first_stage [lindex $order [incr last -1]]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Each scan input gets a buffer of its own beside its pin, so that no flop
  # hangs on the port, which ports buffered before the stitch would allow.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  [$in_buffer findITerm Y] connect $previous
  set pin [$scan_in getBBox]
  set core [$block getCoreArea]
  $in_buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}] \
    [expr {[$core yMin] + ([$pin yMin] - [$core yMin]) / [ord::microns_to_dbu 0.27] * [ord::microns_to_dbu 0.27]}]
  $in_buffer setPlacementStatus PLACED
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the port's tie-off and any buffer left driving nothing are removed
  # The port gets a buffer of its own, since the last flop's output also
  # drives logic inside.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $scan_out connect $port_net
  while {$old ne "" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    set next ""
    if {![string match "TIE*" [[$driver getMaster] getName]]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$next eq "NULL" ? "" : $next}]
  }
  utl::info FLW 931 "scan: chain $chain has [llength $order] flops and ends on [[lindex $order end] getName]"
}

source $::env(FLOW_DIR)/scan_enable.tcl
