# gated and ungated branches of core_clk
# Arrivals are in the SDC's unit, ps.
# The clock gates drive their registers directly (clock_gates.tcl), so a
# gated register and an ungated one both sit one cell below the tree. What
# is left between them is the leaf cell's own delay, which follows its load.
# Each branch (a clock gate, or a leaf buffer of the ungated tree) whose
# registers arrive more than 4 ps before the mean is sized one step down, at
# most twice, and no delay buffer is added. A late branch is left as it
# is, since a larger gate or buffer at these loads gains less than 1 ps. The
# memories keep their own leaves.
set block [ord::get_db_block]
set ::balance_tolerance 4.0
set ::balance_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set ::balance_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The branch of a clock pin is the nearest clock gate above it, or else the
# buffer that drives it. The walk also names the clock port at the top.
proc branch_of {net} {
  set branch ""
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list $branch [$bterm getName]]
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return [list $branch ""]
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      if {$branch eq "" || ![string match "ICG*" [[$branch getMaster] getName]]} {
        set branch $driver
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      # a spare flip-flop's clock is tied low, with no clock above it
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        return [list $branch ""]
      }
      if {$branch eq ""} {
        set branch $driver
      }
      set net [$input getNet]
    }
  }
  return [list $branch ""]
}

proc branch_arrivals {} {
  set result {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [branch_of [$iterm getNet]] branch port
    if {$port ne "core_clk" || $branch eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "NaN"} continue
    dict lappend result [$branch getName] $arrival
  }
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival_summary {arrivals} {
  set all [lsort -real [concat {*}[dict values $arrivals]]]
  return [list [llength $all] [lindex $all 0] [mean $all] [lindex $all end]]
}

# leaf buffers among their sinks
# The tree builder leaves some leaf buffers at the branching point of their
# level, up to 28 um from the registers they drive. The last wire then runs on
# the lower metals, and in run 06 it gave 71 ps of clock slew at TT on the
# score window's entry registers against the limit of 60 ps. Each leaf buffer
# further than 3 um from the centre of its sinks is moved there, with the
# tree builder's dummy loads on its net.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} continue
  set x_sum 0
  set y_sum 0
  set sinks 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match "clkload*" [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![string match "*DFF*" [$master getName]] && ![string match "SDF*" [$master getName]]} continue
    lassign [centre $inst] x y
    incr x_sum $x
    incr y_sum $y
    incr sinks
  }
  if {$sinks == 0} continue
  set x [expr {$x_sum / $sinks}]
  set y [expr {$y_sum / $sinks}]
  lassign [centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 3.0]} continue
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
  }
  incr moved_leaves
}
utl::info FLW 963 "clock balance: $moved_leaves leaf buffers moved among their sinks"
detailed_placement

# stray ungated registers
# The tree builder now and then leaves a register on a trunk buffer, or on a
# leaf of one to three registers, 20 to 60 ps before the rest. Each such
# register of core_clk joins the nearest leaf of four or more registers
# within 30 um.
set full_leaves {}
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} continue
  if {[string match "memory_clock_buffer_*" [$driver getName]]} continue
  if {[lindex [branch_of $net] 1] ne "core_clk"} continue
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
      lappend registers $iterm
    } elseif {![string match "clkload*" [$inst getName]]} {
      incr others
    }
  }
  if {![llength $registers]} continue
  if {$others == 0 && [llength $registers] >= 4} {
    lappend full_leaves [list $net {*}[centre $driver]]
  } else {
    lappend strays {*}$registers
  }
}
set moved_strays 0
foreach iterm $strays {
  lassign [centre [$iterm getInst]] x y
  set best ""
  set best_distance [ord::microns_to_dbu 30.0]
  foreach entry $full_leaves {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  $iterm disconnect
  $iterm connect $best
  incr moved_strays
}

# leaf buffers left driving only dummy loads
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_inst $net]
  if {$driver eq "" || ![string match "clkbuf_*" [$driver getName]]} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {![llength $loads] || [llength [lsearch -all -inline -not [lmap iterm $loads {[$iterm getInst] getName}] clkload*]]} continue
  foreach iterm $loads {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
utl::info FLW 965 "clock balance: $moved_strays of [llength $strays] stray registers moved to a full leaf"

# one size step down for each early branch
proc resize_branch {branch_name step} {
  set inst [[ord::get_db_block] findInst $branch_name]
  set master [[$inst getMaster] getName]
  foreach sizes [list $::balance_gate_sizes $::balance_buffer_sizes] {
    set index [lsearch -exact $sizes $master]
    if {$index < 0} continue
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
      return 0
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
    return 1
  }
  return 0
}

estimate_parasitics -placement
set arrivals [branch_arrivals]
lassign [arrival_summary $arrivals] count earliest average latest
utl::info FLW 960 "clock balance: [dict size $arrivals] branches, $count sinks, arrival [format {%.1f %.1f %.1f} $earliest $average $latest] ps"
for {set round 0} {$round < 2} {incr round} {
  set resized 0
  dict for {branch values} $arrivals {
    if {[string match "memory_clock_buffer_*" $branch]} continue
    if {[mean $values] - $average >= -$::balance_tolerance} continue
    incr resized [resize_branch $branch -1]
  }
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
  lassign [arrival_summary $arrivals] count earliest average latest
  utl::info FLW 962 "clock balance: round $round resized $resized branches, arrival [format {%.1f %.1f %.1f} $earliest $average $latest] ps"
  if {$resized == 0} break
}
detailed_placement
