# memory clock pins onto the register tree
# Each pin joins the leaf net of its clock's ungated tree that has a register
# nearest to it, so the memory is clocked with the registers around it.
set block [ord::get_db_block]
proc leaf_nets {block root} {
  set nets {}
  foreach net [$block getNets] {
    # the tree builder splits the registers of a net carrying macros onto NAME_regs
    if {![string match "clknet_*_$root" [$net getName]] && ![string match "clknet_*_${root}_regs" [$net getName]]} continue
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match "DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        incr registers
      } elseif {[string match "clkbuf*" [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
    if {$registers > 0 && $buffers == 0} {
      lappend nets $net
    }
  }
  return $nets
}
proc nearest_sink {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set best [expr {min($best, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $best
}
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach entry $::psa_memory_clocks {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets $block $root] {
    set distance [nearest_sink $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "clock tree: no leaf net of $root for $inst_name/$pin_name"
  }
  $iterm connect $best

  # The ungated leaves are few and wide, so the leaf that takes a memory is
  # driven by the strongest buffer to keep its registers' clock slew low.
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      [$driver getInst] swapMaster $strong
    }
  }
  utl::info FLW 943 "clock tree: $inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register"
}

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

source $::env(FLOW_DIR)/port_balance.tcl

# port budgets against the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives
# each port delay its reference pin.
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers join the supply nets
global_connect
