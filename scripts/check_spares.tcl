# Spare-cell check (specification, Spare cells and revision field) on a
# placed or routed database of release 1.4's base layers.
#
#   PSA_ODB=build/.../3_place.odb openroad -no_init -no_splash -exit scripts/check_spares.tcl
#
# Measures and fails on:
# - the share of spare cells in the block's cells (fill and tap cells aside)
#   over 1.5%;
# - a cluster that lacks a kind of the mix (flow/spare_mix.tcl) or holds a
#   cell of another kind;
# - a register (a flip-flop of the logic) more than 30 um (Manhattan) from
#   the centre of a complete cluster;
# - a spare whose inputs are not all on a tie net of its own cluster, whose
#   output drives anything, or that is not locked (and dont_touch, the
#   flip-flops aside);
# - the revision field without its sixteen tie cells, or a pair of them
#   more than 2 um apart.
# PSA_PERTURB=remove-cluster leaves out the cluster whose absence moves the
# registers furthest, as a broken copy that must fail.
# Prints one line for each item ("ok" or "FAIL") and ends with
# "spares: PASS" (status 0) or "spares: FAIL" (status 1); a database that
# cannot be read stops with status 2.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow spare_mix.tcl]

set share_limit 0.015
set distance_limit 30.0
set odb_path $::env(PSA_ODB)
set perturb [expr {[info exists ::env(PSA_PERTURB)] ? $::env(PSA_PERTURB) : ""}]

if {[catch {read_db $odb_path} message]} {
  puts "ERROR cannot read $odb_path: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR $odb_path holds no block"
  exit 2
}

set failures 0
proc item {ok text} {
  global failures
  if {$ok} {
    puts "ok   $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# kinds by master
set kind_of_master {}
set expected {}
foreach entry $spare_mix {
  lassign $entry kind master count tie
  dict set kind_of_master $master $kind
  dict set expected $kind $count
}
dict set expected tie $spare_ties

# cells of the block, spares and registers
set cells 0
set spares {}
set registers {}
set revision 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "FILLER*" $master] || [string match "TAPCELL*" $master] || [string match "DECAP*" $master]} continue
  incr cells
  set name [$inst getName]
  if {[regexp {^spare_c(\d+)_(\w+?)(?:_\d+)?$} $name -> cluster kind]} {
    if {[string match "tie*" $kind] && $kind ne "tiehi"} {
      set kind tie
    }
    dict lappend spares $cluster [list $inst $kind]
    continue
  }
  if {[string match "u_regs.u_revision.*" $name]} {
    incr revision
  }
  if {[regexp {^(SDFH|DFF|ASYNC)} $master]} {
    lappend registers $inst
  }
}
set spare_cells 0
dict for {cluster members} $spares {
  incr spare_cells [llength $members]
}
item [expr {$spare_cells > 0}] "spare cells present ($spare_cells)"
set share [expr {$cells > 0 ? double($spare_cells) / $cells : 1.0}]
item [expr {$share <= $share_limit}] [format "spare cells %d of %d cells, %.2f%% (limit %.1f%%)" \
  $spare_cells $cells [expr {100.0 * $share}] [expr {100.0 * $share_limit}]]
item [expr {$revision == 16}] "revision field: $revision tie cells (16)"

# each revision pair side by side, so that metal joins them over a short wire
set pair_worst 0.0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [$block findInst "u_regs.u_revision.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    set pair_worst 1e9
    continue
  }
  lassign [centre $high] hx hy
  lassign [centre $low] lx ly
  set pair_worst [expr {max($pair_worst, abs($hx - $lx) + abs($hy - $ly))}]
}
item [expr {$pair_worst <= 2.0}] [format "revision pairs within 2 um: worst %.2f um" $pair_worst]

# each cluster: complete, tied, open, locked
set complete {}
set tie_problems 0
set open_problems 0
set lock_problems 0
dict for {cluster members} $spares {
  set counts {}
  set tie_nets {}
  foreach m $members {
    lassign $m inst kind
    dict incr counts $kind
    if {$kind eq "tie"} {
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        lappend tie_nets [$net getName]
      }
    }
  }
  set ok 1
  dict for {kind count} $expected {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
      set ok 0
    }
  }
  dict for {kind count} $counts {
    if {![dict exists $expected $kind]} {
      set ok 0
    }
  }
  foreach m $members {
    lassign $m inst kind
    if {$kind ne "tie" && [dict get $kind_of_master [[$inst getMaster] getName]] ne $kind} {
      set ok 0
    }
    if {[$inst getPlacementStatus] ne "LOCKED" || ($kind ne "dff" && ![$inst isDoNotTouch])} {
      incr lock_problems
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [lsearch -exact $tie_nets [$net getName]] < 0} {
          incr tie_problems
        }
      } elseif {$kind ne "tie"} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          incr open_problems
        }
      }
    }
  }
  if {$ok} {
    set xs 0.0
    set ys 0.0
    foreach m $members {
      lassign [centre [lindex $m 0]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set n [llength $members]
    dict set complete $cluster [list [expr {$xs / $n}] [expr {$ys / $n}]]
  } else {
    item 0 "cluster $cluster lacks a kind of the mix or holds another ($counts)"
  }
}
item [expr {[dict size $complete] == [dict size $spares]}] \
  "[dict size $complete] of [dict size $spares] clusters hold every kind of the mix"
item [expr {$tie_problems == 0}] "spare inputs on their cluster's tie nets ($tie_problems not)"
item [expr {$open_problems == 0}] "spare outputs left open ($open_problems drive a load)"
item [expr {$lock_problems == 0}] "spares locked, dont_touch but for the flip-flops ($lock_problems not)"

# distance from each register to the nearest complete cluster
proc worst_distance {registers clusters} {
  set worst 0.0
  set worst_name ""
  set over 0
  global distance_limit
  foreach inst $registers {
    lassign [centre $inst] x y
    set best 1e9
    dict for {cluster c} $clusters {
      lassign $c cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$best > $distance_limit} {
      incr over
    }
    if {$best > $worst} {
      set worst $best
      set worst_name [$inst getName]
    }
  }
  return [list $worst $worst_name $over]
}

if {$perturb eq "remove-cluster"} {
  set worst_removed ""
  set worst_after -1.0
  dict for {cluster c} $complete {
    set rest [dict remove $complete $cluster]
    set after [lindex [worst_distance $registers $rest] 0]
    if {$after > $worst_after} {
      set worst_after $after
      set worst_removed $cluster
    }
  }
  puts "perturbed: cluster $worst_removed left out"
  set complete [dict remove $complete $worst_removed]
} elseif {$perturb ne ""} {
  puts "ERROR unknown PSA_PERTURB $perturb"
  exit 2
}

item [expr {[llength $registers] > 0}] "registers found ([llength $registers])"
lassign [worst_distance $registers $complete] worst worst_name over
item [expr {$over == 0 && [dict size $complete] > 0}] [format \
  "every register within %.0f um of a complete cluster: worst %.1f um (%s), %d over" \
  $distance_limit $worst $worst_name $over]

if {$failures == 0} {
  puts "spares: PASS"
  exit 0
}
puts "spares: FAIL ($failures items)"
exit 1
