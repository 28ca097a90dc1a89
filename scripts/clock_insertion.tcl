# inputs
foreach name {PSA_CORNER PSA_ODB PSA_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "clock insertion: $name is not set"
  }
}
set corner $::env(PSA_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  utl::error FLW 951 "clock insertion: PSA_CORNER is $corner, not slow or fast"
}
set spef ""
if {[info exists ::env(PSA_SPEF)]} {
  set spef $::env(PSA_SPEF)
}
# PSA_SPEF = global_route estimates from a global route made here
foreach path [list $::env(PSA_ODB) $::env(PSA_SDC) $spef] {
  if {$path ne "" && $path ne "global_route" && ![file readable $path]} {
    utl::error FLW 952 "clock insertion: cannot read $path"
  }
}

# libraries at one corner
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  utl::error FLW 954 "clock insertion: neither PLATFORM_DIR nor FLOW_HOME names the platform"
}
set tag [dict get {slow SS fast FF} $corner]
set nldm $platform_dir/lib/NLDM
set libraries [glob $nldm/asap7sc7p5t_*_LVT_${tag}_*.lib* $nldm/asap7sc7p5t_*_SLVT_${tag}_*.lib*]
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# design, constraints and parasitics
read_db $::env(PSA_ODB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
if {$spef eq "global_route"} {
  foreach {name layer} {MIN_ROUTING_LAYER M1 MAX_ROUTING_LAYER M7} {
    if {![info exists ::env($name)]} {
      set ::env($name) $layer
    }
  }
  source [file dirname [file normalize [info script]]]/../flow/pre_grt.tcl
  global_route
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  set parasitics "estimated from a global route"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# propagated core_clk
set failures {}
set clock [sta::find_clock core_clk]
if {$clock eq "NULL" || $clock eq ""} {
  utl::error FLW 953 "clock insertion: the SDC defines no core_clk"
}
if {![$clock is_propagated]} {
  lappend failures "core_clk is an ideal clock, so no register has a propagated arrival"
}

# register sinks
# Each arrival is taken midway between the early and the late arrival at the
# pin, as sign-off measures it, so the derates on the tree roughly cancel.
set all [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival [dict create]
set is_memory [dict create]
set iterm_of [dict create]
if {[dict exists $all core_clk]} {
  dict for {pin corners} [dict get $all core_clk] {
    set name [sta::get_full_name $pin]
    dict set arrival $name [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict set iterm_of $name [sta::sta_to_db_pin $pin]
  }
}
if {![dict size $arrival]} {
  lappend failures "no core_clk register sinks found"
}

# every register clock pin must be timed by one of the clocks, but for the
# spare flip-flops, whose clock is tied low
set missing {}
set spares 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[regexp {^spare_c\d+_dff_\d+$} [$inst getName]] && $net ne "NULL" && [string match "spare_c*_tie*_net" [$net getName]]} {
    incr spares
    continue
  }
  set found 0
  dict for {name pins} $all {
    if {[dict exists $pins $pin]} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing [sta::get_full_name $pin]
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] register clock pins have no propagated arrival, first [lindex $missing 0]"
}
puts "spare flip-flops with their clock tied low, not counted: $spares"

# memory sinks
# The write clock of a register file has no clock-to-output arc, so OpenSTA
# does not list it as a register clock pin. Every clock pin of a memory is
# measured directly at its rising edge instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    lappend failures "no Liberty view of [$master getName]"
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL" || ![get_property $port is_clock]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set name [sta::get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
      lappend failures "memory clock pin $name has no core_clk arrival"
      continue
    }
    dict set arrival $name [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]
    dict set is_memory $name 1
    dict set iterm_of $name $iterm
  }
}

# nothing to report
if {![dict size $arrival]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "clock insertion: FAIL"
  exit 1
}

# registers at the IN and OUT rows
source [file dirname [info script]]/../flow/port_registers.tcl
set row_of [dict create]
foreach name [port_registers sym_out_* backward] {
  dict set row_of $name "out row"
}
foreach name [port_registers sym_in_* forward] {
  dict set row_of $name "in row"
}

# clock gate and leaf buffer above each sink
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Any other cell is followed back through its first input, which holds for
# the buffers of this tree but would pick one leg of a clock mux.
proc gate_above {net} {
  global gate_of_net
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate ungated
  set inst [driver $net]
  if {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [string map {\\ {}} [$inst getName]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [gate_above [$iterm getNet]]
          break
        }
      }
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

set leaf_of [dict create]
set gate_of [dict create]
set kind_of [dict create]
dict for {name value} $arrival {
  set iterm [dict get $iterm_of $name]
  set net [$iterm getNet]
  set buffer [driver $net]
  set gate [gate_above $net]
  set leaf [expr {$buffer eq "" ? [$net getName] : [$buffer getName]}]
  dict set leaf_of $name [string map {\\ {}} $leaf]
  dict set gate_of $name $gate
  set inst_name [[$iterm getInst] getName]
  if {[dict exists $is_memory $name]} {
    dict set kind_of $name memory
  } elseif {[dict exists $row_of $inst_name]} {
    dict set kind_of $name [dict get $row_of $inst_name]
  } else {
    dict set kind_of $name [expr {$gate eq "ungated" ? "ungated" : "gated"}]
  }
}

# statistics
proc summary {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set row [list $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  foreach percent {1 5 50 95 99} {
    set rank [expr {max(1, int(ceil($percent / 100.0 * $count)))}]
    lappend row [lindex $sorted [expr {$rank - 1}]]
  }
  return $row
}

set registers {}
set memories {}
dict for {name value} $arrival {
  if {[dict exists $is_memory $name]} {
    lappend memories $value
  } else {
    lappend registers $value
  }
}
set overall [summary [dict values $arrival]]
set mean [lindex $overall 2]

puts ""
puts [format "corner %s (%s libraries), parasitics %s" $corner $tag $parasitics]
puts [format "core_clk insertion delay in ps, period %.0f ps" [expr {[$clock period] * 1e12}]]
puts [format "%-10s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" sinks count min mean max spread p1 p5 p50 p95 p99]
foreach {label values} [list registers $registers memories $memories all [dict values $arrival]] {
  if {![llength $values]} {
    puts [format "%-10s %6d" $label 0]
    continue
  }
  puts [format "%-10s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label {*}[summary $values]]
}

# groups by kind of sink, clock gate and leaf buffer
# A leaf takes the kind held by most of its sinks, because port registers
# moved to the nearest leaf at the mean share it with other registers.
set by_kind [dict create]
set by_gate [dict create]
set by_leaf [dict create]
set kinds_of_leaf [dict create]
dict for {name value} $arrival {
  set leaf [dict get $leaf_of $name]
  set kind [dict get $kind_of $name]
  dict lappend by_kind $kind $value
  dict lappend by_gate [dict get $gate_of $name] $value
  dict lappend by_leaf $leaf $value
  dict update kinds_of_leaf $leaf counts {
    dict incr counts $kind
  }
}
set kind_of_leaf [dict create]
dict for {leaf counts} $kinds_of_leaf {
  dict set kind_of_leaf $leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc ranked {groups mean} {
  set rows {}
  dict for {name values} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$group_mean - $mean}]
    lappend rows [list $name [llength $values] $group_mean $offset [expr {abs($offset)}]]
  }
  return [lsort -real -decreasing -index 4 $rows]
}

puts ""
puts [format "sinks by kind, offsets from the overall mean of %.1f ps" $mean]
puts [format "%-8s %6s %6s %7s %7s %7s %7s" kind sinks leaves min mean max offset]
foreach kind {gated ungated "in row" "out row" memory} {
  if {![dict exists $by_kind $kind]} {
    puts [format "%-8s %6d" $kind 0]
    continue
  }
  set leaves 0
  dict for {leaf counts} $kinds_of_leaf {
    if {[dict exists $counts $kind]} {
      incr leaves
    }
  }
  lassign [summary [dict get $by_kind $kind]] count low group_mean high
  puts [format "%-8s %6d %6d %7.1f %7.1f %7.1f %+7.1f" $kind $count $leaves $low $group_mean $high [expr {$group_mean - $mean}]]
}

puts ""
puts "clock gates furthest from the mean, of [dict size $by_gate] groups"
puts [format "%6s %7s %7s  %s" sinks mean offset gate]
foreach row [lrange [ranked $by_gate $mean] 0 14] {
  lassign $row gate count group_mean offset
  puts [format "%6d %7.1f %+7.1f  %s" $count $group_mean $offset $gate]
}

puts ""
puts "leaf buffers furthest from the mean, of [dict size $by_leaf] leaves"
puts [format "%-8s %6s %7s %7s  %s" kind sinks mean offset leaf]
foreach row [lrange [ranked $by_leaf $mean] 0 14] {
  lassign $row leaf count leaf_mean offset
  puts [format "%-8s %6d %7.1f %+7.1f  %s" [dict get $kind_of_leaf $leaf] $count $leaf_mean $offset $leaf]
}

puts ""
puts "earliest and latest sinks"
puts [format "%-8s %7s %7s  %s" kind arrival offset pin]
set by_arrival [lsort -real -stride 2 -index 1 $arrival]
foreach {name value} [concat [lrange $by_arrival 0 9] [lrange $by_arrival end-9 end]] {
  puts [format "%-8s %7.1f %+7.1f  %s" [dict get $kind_of $name] $value [expr {$value - $mean}] $name]
}

# the sinks that PSA_LIST names (a pattern on pin names), each against the mean
if {[info exists ::env(PSA_LIST)] && $::env(PSA_LIST) ne ""} {
  set listed {}
  dict for {name value} $arrival {
    if {[string match $::env(PSA_LIST) [string map {\\ {}} $name]]} {
      lappend listed $name $value
    }
  }
  puts ""
  puts "sinks matching $::env(PSA_LIST): [expr {[llength $listed] / 2}]"
  if {![llength $listed]} {
    lappend failures "no sink matches $::env(PSA_LIST)"
  } else {
    puts [format "%-8s %7s %7s  %-28s %s" kind arrival offset leaf pin]
    foreach {name value} [lsort -real -stride 2 -index 1 $listed] {
      puts [format "%-8s %7.1f %+7.1f  %-28s %s" [dict get $kind_of $name] $value [expr {$value - $mean}] [dict get $leaf_of $name] $name]
    }
    set values [dict values $listed]
    lassign [summary $values] count low group_mean high
    puts [format "listed: %d sinks, %.1f to %.1f ps, mean %.1f ps (%+.1f ps from all sinks' mean)" $count $low $high $group_mean [expr {$group_mean - $mean}]]
  }
}

# limit on the register spread
puts ""
if {[llength $registers]} {
  set spread [lindex [summary $registers] 4]
  if {[info exists ::env(PSA_LIMIT_PS)] && $::env(PSA_LIMIT_PS) ne ""} {
    if {$spread > $::env(PSA_LIMIT_PS)} {
      lappend failures [format "register spread %.1f ps is over the limit of %s ps" $spread $::env(PSA_LIMIT_PS)]
    } else {
      puts [format "ok   register spread %.1f ps within the limit of %s ps" $spread $::env(PSA_LIMIT_PS)]
    }
  }
  # PSA_ESTIMATE_PS is the spread that the balance estimate gave before routing
  if {[info exists ::env(PSA_ESTIMATE_PS)] && $::env(PSA_ESTIMATE_PS) ne ""} {
    set difference [expr {$spread - $::env(PSA_ESTIMATE_PS)}]
    if {abs($difference) > 10.0} {
      lappend failures [format "register spread %.1f ps is %+.1f ps from the estimate of %s ps, more than 10 ps" $spread $difference $::env(PSA_ESTIMATE_PS)]
    } else {
      puts [format "ok   register spread %.1f ps is %+.1f ps from the estimate of %s ps" $spread $difference $::env(PSA_ESTIMATE_PS)]
    }
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock insertion: FAIL"
  exit 1
}
puts "clock insertion: PASS"
