# port registers to the mean arrival
# Sign-off holds the registers at the ports within 30 ps of the mean arrival
# of all registers. A port register further off than 10 ps moves to the leaf
# net of its own tree, within 25 um, whose registers arrive nearest the mean.
source $::env(FLOW_DIR)/port_registers.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
estimate_parasitics -placement
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
proc slow_arrival {corners} {
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set by_inst {}
set total 0.0
dict for {pin corners} $arrivals {
  set value [slow_arrival $corners]
  dict set by_inst [[sta::sta_to_db_inst [$pin instance]] getName] $value
  set total [expr {$total + $value}]
}
set mean [expr {$total / [dict size $arrivals]}]

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# mean arrival of the registers on each leaf net
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_*" [$net getName]]} continue
  set values {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && [dict exists $by_inst $name]} {
      lappend values [dict get $by_inst $name]
    }
  }
  if {[llength $values]} {
    dict set leaves [$net getName] [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [driver_location $net]]
  }
}

proc tree_of {name} {
  regsub {^clknet_(leaf_)?[0-9_]+_} $name {} root
  return $root
}
set moved 0
foreach name [concat [port_registers sym_in_* forward] [port_registers sym_out_* backward]] {
  if {![dict exists $by_inst $name]} continue
  set value [dict get $by_inst $name]
  if {abs($value - $mean) <= 10.0} continue
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set current [[$clock_pin getNet] getName]
  if {![dict exists $leaves $current]} continue
  lassign [$inst getLocation] x y
  set best $current
  set best_off [expr {abs([lindex [dict get $leaves $current] 1] - $mean)}]
  dict for {leaf entry} $leaves {
    lassign $entry net leaf_mean location
    if {[tree_of $leaf] ne [tree_of $current] || $location eq ""} continue
    lassign $location leaf_x leaf_y
    if {[ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] > 25.0} continue
    set off [expr {abs($leaf_mean - $mean)}]
    if {$off < $best_off - 5.0} {
      set best $leaf
      set best_off $off
    }
  }
  if {$best ne $current} {
    $clock_pin disconnect
    $clock_pin connect [lindex [dict get $leaves $best] 0]
    incr moved
  }
}
utl::info FLW 944 "clock tree: [format %.1f $mean] ps mean arrival, $moved port registers moved to another leaf"

