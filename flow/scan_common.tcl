proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  return [string match "*meta_q*" [$inst getName]]
}

# The flop that a synchronizer's first stage feeds, directly or through one
# inverter, which is its second stage.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "INV*" [$master getName]] && ![$iterm isOutputSignal]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# Each first stage is followed in its chain by its own second stage, so that
# the first stage drives nothing else and never ends a chain.
proc keep_synchronizers {order} {
  set follower {}
  foreach inst $order {
    if {[first_stage $inst]} {
      set next [second_stage $inst]
      if {$next ne "" && [lsearch -exact $order $next] >= 0} {
        dict set follower $inst $next
      }
    }
  }
  set moved [dict values $follower]
  set result {}
  foreach inst $order {
    if {[lsearch -exact $moved $inst] >= 0} continue
    lappend result $inst
    if {[dict exists $follower $inst]} {
      lappend result [dict get $follower $inst]
    }
  }
  return $result
}

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

