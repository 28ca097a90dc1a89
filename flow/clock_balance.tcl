# gated and ungated branches of core_clk
# Arrivals are in the SDC's unit, ps.
# The tree builder balances the clock gates' subtrees against the ungated
# leaves only coarsely. In run 06 the registers' arrivals spread over about
# 80 ps, and nearly all of the flow's 4,500 hold buffers sat on scan links
# between neighbouring flops of different branches. Each branch (a clock gate,
# or a leaf buffer of the ungated tree or of a memory) whose sinks arrive early
# gets delay buffers at its input, up to the arrival that most sinks have.
# The memories are left early: their inputs need about 50 ps of hold.
set block [ord::get_db_block]
set ::balance_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_target_percentile 0.9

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
      if {$branch eq ""} {
        set branch $driver
      }
      set net [[$driver findITerm A] getNet]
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

proc delay_branch {branch_name count} {
  set block [ord::get_db_block]
  set inst [$block findInst $branch_name]
  set input [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set feed [$input getNet]
    set index [incr ::balance_buffer_count]
    set net [odb::dbNet_create $block "clock_balance_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $::balance_delay_master "clock_balance_buffer_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc arrival_summary {arrivals} {
  set all [lsort -real [concat {*}[dict values $arrivals]]]
  set count [llength $all]
  set target [lindex $all [expr {int($::balance_target_percentile * ($count - 1))}]]
  return [list $count [lindex $all 0] [mean $all] [lindex $all end] $target]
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

set ::balance_buffer_count 0
estimate_parasitics -placement
set arrivals [branch_arrivals]
lassign [arrival_summary $arrivals] count earliest average latest target
utl::info FLW 960 "clock balance: [dict size $arrivals] branches, $count sinks, arrival [format {%.1f %.1f %.1f} $earliest $average $latest] ps, target [format %.1f $target] ps"

# one delay buffer on an early branch gives the step that sizes the rest
set unit 0.0
dict for {branch values} $arrivals {
  if {![string match "memory_clock_buffer_*" $branch] && $target - [mean $values] > 20.0} {
    set before [mean $values]
    delay_branch $branch 1
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set unit [expr {[mean [dict get $arrivals $branch]] - $before}]
    break
  }
}
if {$unit > 0.0} {
  utl::info FLW 961 "clock balance: one [$::balance_delay_master getName] adds [format %.1f $unit] ps"
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {branch values} $arrivals {
      if {[string match "memory_clock_buffer_*" $branch]} continue
      set count [expr {int(floor(($target - [mean $values]) / $unit + 0.5))}]
      if {$count <= 0} continue
      delay_branch $branch $count
      incr added $count
    }
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    lassign [arrival_summary $arrivals] count earliest average latest
    utl::info FLW 962 "clock balance: round $round added $added buffers, arrival [format {%.1f %.1f %.1f} $earliest $average $latest] ps"
    if {$added == 0} break
  }
}
detailed_placement
