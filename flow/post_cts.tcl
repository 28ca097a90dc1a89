# memory clock pins onto the register tree
# Each memory gets a leaf buffer of its own beside its clock pins, fed from
# the net that feeds the nearest leaf buffer of its clock's ungated tree, so
# it is clocked at the registers' depth. The ungated leaves are few and wide,
# and joining them put up to 170 ps of slew on their registers (run 05).
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memories {}
foreach entry $::psa_memory_clocks {
  lassign $entry inst_name pin_name root
  dict lappend memories $inst_name [list $pin_name $root]
}
set index 0
dict for {inst_name pins} $memories {
  set memory [$block findInst $inst_name]
  lassign [lindex $pins 0] first_pin root
  set box [[$memory findITerm $first_pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # nearest leaf buffer of the ungated tree, which the tree builder names
  # ROOT_regs where the root also feeds clock gates
  set names [lmap inst [$block getInsts] {$inst getName}]
  set leaves [lsearch -all -inline $names "clkbuf_leaf_*_${root}_regs"]
  if {![llength $leaves]} {
    set leaves [lsearch -all -inline $names "clkbuf_leaf_*_$root"]
  }
  set best ""
  set best_distance 1e18
  foreach name $leaves {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "clock tree: no leaf buffer of $root for $inst_name"
  }
  set feed [[$best findITerm A] getNet]

  set leaf [odb::dbNet_create $block "memory_clock_$index"]
  $leaf setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master "memory_clock_buffer_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation $pin_x [expr {$pin_y - $pin_y % [ord::microns_to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [$memory findITerm [lindex $entry 0]] connect $leaf
  }
  utl::info FLW 943 "clock tree: $inst_name on its own leaf buffer, fed from [$feed getName] of [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr index
}
detailed_placement

# clock pin buffers
# The tree's root sits in the middle of the strip. A BUFx16f beside each
# clock pin drives the untapped feed to it, so that the driver outside sees
# only a short wire (core_clk had 226 ps of slew at the pin without it).
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach clock {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set feed [odb::dbNet_create $block ${clock}_feed]
  $feed setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [odb::dbInst_create $block $buffer_master ${clock}_pin_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set row_height [ord::microns_to_dbu 0.27]
  set y [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
  $buffer setLocation [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/port_balance.tcl
source $::env(FLOW_DIR)/scan_restitch.tcl

# port budgets against the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port delay its reference pin.
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
estimate_parasitics -placement

# setup, power recovery, then hold
# Paths with more than 40 ps of setup slack at SS on placement estimates are
# downsized and moved from SLVT to LVT, so that the 20 to 30 ps that global
# routing and extraction take still leave the release margin of 9.8 ps.
# Hold comes last, with the delay cells free, since one HB cell does what
# two or three buffers did.
repair_timing_helper -setup
repair_timing -recover_power 100 -setup_margin 40 -verbose
unset_dont_use [get_lib_cells */HB?xp67_ASAP7_75t_L]

# The input port nets are held through hold repair, so that a delay cell goes
# behind the port's buffer and not in front of it (in run 13 about 300 ports
# reached an HB4xp67 first, and the closure stage buffered each of them again).
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend port_nets [sta::find_net [$net getName]]
  }
}
set_dont_touch $port_nets
repair_timing_helper -hold
unset_dont_touch $port_nets
detailed_placement
check_placement -verbose

# new buffers join the supply nets
global_connect
