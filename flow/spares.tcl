# Spare-cell clusters (specification, Spare cells and revision field)
#
# Sourced before global placement, after the slice registers are locked, so
# that each cluster sits at its planned point and the placer spreads the
# logic around it; placed after the logic, a cluster would displace it in
# legalization. Every spare is created here, placed on free sites by query
# and locked; all but the flip-flop are dont_touch, so that no later stage
# sizes, moves, removes or buffers them (a dont_touch flip-flop stops the
# clock tree builder, and nothing sizes a flip-flop that no path reaches).
#
# Names: spare_cNN_KIND_I for the spares, spare_cNN_tieK for the tie cells
# that hold their inputs low, spare_cNN_tieK_net for the tie nets.
#
# Plan: two rows of clusters, 10 um inside the core's lower and upper edges.
# The lower row has a cluster in the middle of each of eight equal columns,
# the upper row one at each column edge (nine), so that every point of the
# core is within half a column of a cluster in its own half and within a
# quarter column of one in the middle band. With columns of 28.4 um that is
# 24.6 um at most before macros move a cluster aside; the plan is checked
# here against 27 um over the free core, and the placed block against 30 um
# at every register by scripts/check_spares.tcl.

# ORFS sources this inside a procedure: what the procedures below share is global.
global spare_macros spare_slice_rows spare_rows spare_taken site_um spare_gap_sites

set block [ord::get_db_block]
set db [ord::get_db]

# the mix of each cluster (flow/spare_mix.tcl)
source $::env(FLOW_DIR)/spare_mix.tcl
set spare_columns 8
set spare_inset 10.0
set spare_plan_limit 27.0
# a cluster keeps this far from a macro's edge (the macro halo is 2 um)
set spare_macro_clear 3.0
# one free site is left on each side of a spare, for pin access
set spare_gap_sites 1

set site_um $::plan(site)
set row_um $::plan(row)
set cx0 $::plan(core_x)
set cy0 $::plan(core_y)
set cx1 [expr {$cx0 + $::plan(core_width)}]
set cy1 [expr {$cy0 + $::plan(core_height)}]

# macros, with the clearance
set spare_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spare_macros [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $spare_macro_clear}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $spare_macro_clear}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $spare_macro_clear}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $spare_macro_clear}]]
}

proc spare_in_macro {x y} {
  global spare_macros
  foreach m $spare_macros {
    lassign $m x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $m
    }
  }
  return ""
}

# slice rows: rows that hold a locked slice register; no spare goes there
set spare_slice_rows {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  dict set spare_slice_rows [format %.3f [ord::dbu_to_microns [[$inst getBBox] yMin]]] 1
}

# planned points; a point inside a macro moves to the nearest of its four
# sides
set pitch [expr {($cx1 - $cx0) / double($spare_columns)}]
set points {}
for {set i 0} {$i < $spare_columns} {incr i} {
  lappend points [list [expr {$cx0 + ($i + 0.5) * $pitch}] [expr {$cy0 + $spare_inset}]]
}
for {set i 0} {$i <= $spare_columns} {incr i} {
  lappend points [list [expr {$cx0 + $i * $pitch}] [expr {$cy1 - $spare_inset}]]
}
set moved_points {}
foreach p $points {
  lassign $p x y
  set m [spare_in_macro $x $y]
  if {$m ne ""} {
    lassign $m x0 y0 x1 y1
    set best ""
    set best_move 1e9
    foreach c [list [list [expr {$x0 - 1.0}] $y] [list [expr {$x1 + 1.0}] $y] \
                    [list $x [expr {$y0 - 1.0}]] [list $x [expr {$y1 + 1.0}]]] {
      lassign $c nx ny
      if {$nx < $cx0 + 2.0 || $nx > $cx1 - 2.0 || $ny < $cy0 + 2.0 || $ny > $cy1 - 2.0} continue
      if {[spare_in_macro $nx $ny] ne ""} continue
      set move [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$move < $best_move} {
        set best $c
        set best_move $move
      }
    }
    if {$best eq ""} {
      utl::error FLW 955 "spares: no place outside the macros for the cluster planned at $x $y"
    }
    lassign $best x y
  }
  set x [expr {min(max($x, $cx0 + 2.0), $cx1 - 2.0)}]
  lappend moved_points [list $x $y]
}
set points $moved_points

# the plan against its limit, over the free core on a 1 um grid
set worst 0.0
set worst_at ""
for {set y [expr {$cy0 + 0.5}]} {$y < $cy1} {set y [expr {$y + 1.0}]} {
  for {set x [expr {$cx0 + 0.5}]} {$x < $cx1} {set x [expr {$x + 1.0}]} {
    if {[spare_in_macro $x $y] ne ""} continue
    set best 1e9
    foreach p $points {
      lassign $p px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [format "%.1f %.1f" $x $y]
    }
  }
}
if {$worst > $spare_plan_limit} {
  utl::error FLW 950 "spares: the plan leaves a free core point $worst um from a cluster (at $worst_at), over $spare_plan_limit"
}
utl::info FLW 951 [format "spares: %d clusters planned, free core within %.1f um of one (at %s)" \
  [llength $points] $worst $worst_at]

# rows by height
set spare_rows {}
foreach row [$block getRows] {
  set y [format %.3f [ord::dbu_to_microns [lindex [$row getOrigin] 1]]]
  dict lappend spare_rows $y $row
}

# occupied spans in each row: every placed cell, slices and taps included
set spare_taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spare_taken [format %.3f [ord::dbu_to_microns [$box yMin]]] [list [$box xMin] [$box xMax]]
}

proc spare_free {key x0 x1} {
  global spare_taken
  if {![dict exists $spare_taken $key]} {
    return 1
  }
  foreach span [dict get $spare_taken $key] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# The free site span nearest to (x, y) for a master, outside slice rows and
# macros: rows nearest first, then sites outward in the row.
proc spare_site {master x y} {
  global spare_rows spare_slice_rows site_um spare_gap_sites
  set site [ord::microns_to_dbu $site_um]
  set width [$master getWidth]
  set gap [expr {$spare_gap_sites * $site}]
  set keys [lsort -real [dict keys $spare_rows]]
  set order {}
  foreach key $keys {
    lappend order [list [expr {abs($key - $y)}] $key]
  }
  set best ""
  set best_cost 1e18
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy key
    if {$dy > 3.0} break
    if {[dict exists $spare_slice_rows $key]} continue
    foreach row [dict get $spare_rows $key] {
      set box [$row getBBox]
      set rx0 [$box xMin]
      set rx1 [$box xMax]
      set x_dbu [ord::microns_to_dbu $x]
      set start [expr {$rx0 + int(round(($x_dbu - $rx0) / double($site))) * $site}]
      for {set step 0} {$step < 120} {incr step} {
        foreach cand [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$cand - $gap < $rx0 || $cand + $width + $gap > $rx1} continue
          set cost [expr {abs(($cand + $width / 2) - $x_dbu) + [ord::microns_to_dbu $dy]}]
          if {$cost >= $best_cost} continue
          set cx [ord::dbu_to_microns [expr {$cand + $width / 2}]]
          if {[spare_in_macro $cx $key] ne ""} continue
          if {![spare_free $key [expr {$cand - $gap}] [expr {$cand + $width + $gap}]]} continue
          set best [list $row $key $cand]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

proc spare_place {inst x y} {
  global spare_taken
  set master [$inst getMaster]
  set found [spare_site $master $x $y]
  if {$found eq ""} {
    utl::error FLW 952 "spares: no free site near $x $y for [$inst getName]"
  }
  lassign $found row key cand
  $inst setOrient [$row getOrient]
  $inst setLocation $cand [ord::microns_to_dbu $key]
  $inst setPlacementStatus LOCKED
  dict lappend spare_taken $key [list $cand [expr {$cand + [$master getWidth]}]]
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set spare_count 0
set spare_kept {}
set cluster 0
foreach p $points {
  lassign $p x y
  set prefix [format "spare_c%02d" $cluster]
  set ties {}
  for {set k 0} {$k < $spare_ties} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${prefix}_tie$k"]
    set net [spare_net "${prefix}_tie${k}_net"]
    [$tie findITerm L] connect $net
    lappend spare_kept $tie
    spare_place $tie $x $y
    lappend ties $net
    incr spare_count
  }
  foreach entry $spare_mix {
    lassign $entry kind master_name count tie_index
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 953 "spares: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$i"]
      if {$tie_index ne "-"} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm connect [lindex $ties $tie_index]
          }
        }
      }
      if {$kind ne "dff"} {
        lappend spare_kept $inst
      }
      spare_place $inst $x $y
      incr spare_count
    }
  }
  # the tie nets are dont_touch once every input is on them
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr cluster
}

# supplies, then dont_touch, which global_connect would skip
global_connect
foreach inst $spare_kept {
  $inst setDoNotTouch 1
}

# list of the clusters for the run records
set path [file join [file dirname $::env(PSA_PLAN)] spares.tsv]
set out [open $path w]
puts $out "cluster\tplanned_x_um\tplanned_y_um"
set cluster 0
foreach p $points {
  puts $out [format "%02d\t%.3f\t%.3f" $cluster {*}$p]
  incr cluster
}
close $out
utl::info FLW 954 "spares: $spare_count cells in $cluster clusters placed and locked"
