# inputs
foreach name {PSA_ODB PSA_SDC PSA_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "hold causes: $name is not set"
  }
}
set corner fast
if {[info exists ::env(PSA_CORNER)] && $::env(PSA_CORNER) ne ""} {
  set corner $::env(PSA_CORNER)
}
if {![dict exists {slow SS fast FF} $corner]} {
  utl::error FLW 961 "hold causes: PSA_CORNER is $corner, not slow or fast"
}
# PSA_SPEF = placement reads a database before routing, with placement estimates
set estimated [expr {$::env(PSA_SPEF) eq "placement"}]
foreach path [list $::env(PSA_ODB) $::env(PSA_SDC) [expr {$estimated ? $::env(PSA_ODB) : $::env(PSA_SPEF)}]] {
  if {![file readable $path]} {
    utl::error FLW 962 "hold causes: cannot read $path"
  }
}

# libraries at one corner
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  utl::error FLW 963 "hold causes: neither PLATFORM_DIR nor FLOW_HOME names the platform"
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
if {$estimated} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  read_spef $::env(PSA_SPEF)
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set block [ord::get_db_block]

# Hold buffers are known only by name. repair_timing calls them holdN, the
# ECO's pin delays are hold_pin_N and the EVENTS ECO's scan delays are
# events_scan_delay_N. PSA_HOLD_NAMES can replace the pattern.
set hold_names {^(hold[0-9]+|hold_pin_.*|.*scan_delay_[0-9]+)$}
if {[info exists ::env(PSA_HOLD_NAMES)] && $::env(PSA_HOLD_NAMES) ne ""} {
  set hold_names $::env(PSA_HOLD_NAMES)
}

proc bare {name} {
  return [string map {\\ {}} $name]
}

proc is_hold {inst} {
  return [regexp $::hold_names [bare [$inst getName]]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc owner {pin} {
  return [string range $pin 0 [string last / $pin]-1]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  set input [lindex [signal_iterms $inst input] 0]
  return [expr {$input eq "" ? "" : [$input getNet]}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# chains of hold buffers
set chain_of [dict create]
set heads {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  dict incr masters [[$inst getMaster] getName]
  set net [input_net $inst]
  set source [expr {$net eq "" ? "" : [driver $net]}]
  if {$source eq "" || ![is_hold [$source getInst]]} {
    lappend heads $inst
  }
}
if {![dict size $masters]} {
  utl::error FLW 964 "hold causes: no instance matches $hold_names"
}

proc chain_members {head} {
  set members [list $head]
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [signal_iterms $inst output] {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          lappend members [$iterm getInst]
          lappend queue [$iterm getInst]
        }
      }
    }
  }
  return $members
}

# Repeaters are crossed both ways, because each flop drives QN and its true
# output comes through an inverter. Logic stops the walk.
proc endpoints {net {depth 0}} {
  set found {}
  if {$depth > 24} {
    return [list [list deep [$net getName]]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list memory [pin_name $iterm]]
    } elseif {[is_register $inst]} {
      lappend found [list [expr {$pin in {D SI} ? $pin : "flop $pin"}] [pin_name $iterm]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend found [list "clock gate" [pin_name $iterm]]
    } elseif {[is_repeater $inst]} {
      foreach output [signal_iterms $inst output] {
        lappend found {*}[endpoints [$output getNet] [expr {$depth + 1}]]
      }
    } else {
      lappend found [list logic [pin_name $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list output [$bterm getName]]
  }
  return $found
}

proc launch {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list none [$net getName]]
    }
    set inst [$source getInst]
    if {[is_register $inst]} {
      return [list flop [$inst getName]]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list memory [pin_name $source]]
    }
    if {![is_repeater $inst]} {
      return [list logic [pin_name $source]]
    }
    set net [input_net $inst]
    if {$net eq ""} {
      return [list none [pin_name $source]]
    }
  }
  return [list deep [$net getName]]
}

# the worst hold path through a pin, for chains that meet logic
proc timed_path {through} {
  set ends [find_timing_paths -path_delay min -through [sta::find_pin $through] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[$start is_top_level_port]} {
    set from [list port [get_full_name $start]]
  } else {
    set inst [sta::sta_to_db_inst [$start instance]]
    set from [list [expr {[[$inst getMaster] isBlock] ? "memory" : "flop"}] [$inst getName]]
  }
  if {[$finish is_top_level_port]} {
    set to [list output [get_full_name $finish]]
  } else {
    set iterm [sta::sta_to_db_pin $finish]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set to [list memory [pin_name $iterm]]
    } elseif {[is_register $inst]} {
      set to [list [expr {$pin in {D SI} ? $pin : "flop $pin"}] [pin_name $iterm]]
    } else {
      set to [list other [pin_name $iterm]]
    }
  }
  return [list $from $to]
}

# clock leaf, gate and arrival of each flop
# An arrival is taken midway between the early and the late arrival, as in
# clock_insertion.tcl, so it leaves out the derates that the hold check adds.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

proc gate_above {net} {
  global gate_of_net
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate ungated
  set source [driver $net]
  if {$source ne ""} {
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [bare [$inst getName]]
    } else {
      set input [lindex [signal_iterms $inst input] 0]
      if {$input ne ""} {
        set gate [gate_above [$input getNet]]
      }
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

proc flop_clock {name} {
  global clock_of
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set inst [[ord::get_db_block] findInst $name]
  set iterm [expr {$inst eq "NULL" ? "" : [clock_iterm $inst]}]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    set clock_of($name) [list - - - -]
    return $clock_of($name)
  }
  set net [$iterm getNet]
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set clock -
  set arrival -
  if {[dict size $times]} {
    set clock [lindex [dict keys $times] 0]
    set arrival [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
  }
  set clock_of($name) [list [bare [$net getName]] [gate_above $net] $clock $arrival]
  return $clock_of($name)
}

# classify each chain
# A chain that reaches endpoints of several kinds, or only logic, takes the
# endpoint and the launch of the worst hold path through its first buffer.
set rows {}
set timed 0
foreach head $heads {
  set members [chain_members $head]
  set output [lindex [signal_iterms $head output] 0]
  set found [expr {$output eq "" ? {} : [lsort -unique [endpoints [$output getNet]]]}]
  set net [input_net $head]
  set from [expr {$net eq "" ? [list none -] : [launch $net]}]
  set targets [lsort -unique [lmap end $found {lindex $end 0}]]
  set to [lindex $found 0]
  if {$output ne "" && ([llength $targets] != 1 || $targets eq "logic" || [lindex $from 0] eq "logic")} {
    set path [timed_path [pin_name $output]]
    if {$path ne ""} {
      incr timed
      lassign $path timed_from to
      if {[lindex $from 0] ni {flop port}} {
        set from $timed_from
      }
    }
  }
  lassign $from from_kind from_name
  lassign $to to_kind to_name
  if {$to_kind eq "memory"} {
    set cause memory
  } elseif {($from_kind eq "port" && $to_kind in {D SI}) || $to_kind eq "output"} {
    set cause port
  } elseif {$to_kind eq "SI" && $from_kind eq "flop"} {
    set cause scan
  } elseif {$to_kind eq "D" && $from_kind eq "flop"} {
    set cause functional
  } else {
    set cause other
  }
  lappend rows [list $cause [llength $members] [bare [$head getName]] $from_kind $from_name $to_kind $to_name]
}

# counts by cause
set total [tcl::mathop::+ {*}[dict values $masters]]
set buffers [dict create]
set chains [dict create]
foreach row $rows {
  dict incr buffers [lindex $row 0] [lindex $row 1]
  dict incr chains [lindex $row 0]
}
puts ""
puts [format "hold buffers in %s: %d in %d chains, %d chains placed by the timer" [file tail $::env(PSA_ODB)] $total [llength $heads] $timed]
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
puts ""
puts [format "%-30s %7s %7s" cause chains buffers]
foreach {cause label} {scan "scan links" functional "functional short paths" port "port rows" memory "memory inputs" other other} {
  set count [expr {[dict exists $chains $cause] ? [dict get $chains $cause] : 0}]
  set size [expr {[dict exists $buffers $cause] ? [dict get $buffers $cause] : 0}]
  puts [format "%-30s %7d %7d" $label $count $size]
}
puts [format "%-30s %7d %7d" all [llength $rows] [tcl::mathop::+ {*}[dict values $buffers]]]

# scan links and functional paths by clock leaf
set skews {}
set leaves [dict create]
set pairs [dict create]
set missing {}
foreach row $rows {
  lassign $row cause size head from_kind from_name to_kind to_name
  if {$cause ni {scan functional}} continue
  set capture [owner $to_name]
  lassign [flop_clock $from_name] launch_leaf launch_gate launch_clock launch_time
  lassign [flop_clock $capture] capture_leaf capture_gate capture_clock capture_time
  set leaf [expr {$launch_leaf eq $capture_leaf ? "same leaf" : "different leaves"}]
  set gated [expr {$capture_gate eq "ungated" ? "ungated" : "gated"}]
  dict update leaves [list $cause $leaf $gated] counts {
    dict incr counts chains
    dict incr counts buffers $size
  }
  if {$launch_time eq "-" || $capture_time eq "-"} {
    lappend missing "$head: $from_name to $to_name"
    continue
  }
  set skew [expr {$capture_time - $launch_time}]
  if {$cause eq "scan"} {
    lappend skews [list $skew $size]
    if {$leaf eq "different leaves"} {
      dict update pairs "$launch_leaf $capture_leaf" counts {
        dict incr counts chains
        dict incr counts buffers $size
        dict set counts skew $skew
      }
    }
  }
}

puts ""
puts [format "%-11s %-17s %-8s %7s %7s" cause leaves capture chains buffers]
foreach key [lsort [dict keys $leaves]] {
  lassign $key cause leaf gated
  puts [format "%-11s %-17s %-8s %7d %7d" $cause $leaf $gated [dict get $leaves $key chains] [dict get $leaves $key buffers]]
}

# histogram of scan link skew
puts ""
puts "scan links by capture minus launch clock arrival, $corner corner, 5 ps bins"
puts [format "%15s %7s %7s" ps links buffers]
set bins [dict create]
foreach pair $skews {
  lassign $pair skew size
  set bin [expr {int(floor($skew / 5.0)) * 5}]
  dict update bins $bin counts {
    dict incr counts links
    dict incr counts buffers $size
  }
}
set later 0
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "%6d to %5d %7d %7d" $bin [expr {$bin + 5}] [dict get $bins $bin links] [dict get $bins $bin buffers]]
}
foreach pair $skews {
  if {[lindex $pair 0] > 0} {
    incr later
  }
}
puts "$later of [llength $skews] scan links capture later than they launch"

puts ""
puts "leaf pairs of scan links with the most buffers, of [dict size $pairs]"
puts [format "%7s %7s %7s  %s" links buffers skew "launch leaf -> capture leaf"]
set ranked [lsort -integer -decreasing -index 1 [lmap {key counts} $pairs {list $key [dict get $counts buffers] [dict get $counts chains] [dict get $counts skew]}]]
foreach row [lrange $ranked 0 9] {
  lassign $row key size count skew
  puts [format "%7d %7d %7.1f  %s -> %s" $count $size $skew {*}$key]
}

# port rows and memory inputs by bus
foreach {cause label} {port "port rows by port" memory "memory inputs by pin"} {
  set groups [dict create]
  foreach row $rows {
    lassign $row kind size head from_kind from_name to_kind to_name
    if {$kind ne $cause} continue
    if {$cause eq "port"} {
      set name [expr {$from_kind eq "port" ? "from $from_name" : "to $to_name"}]
    } else {
      set name [string range $to_name [string last / $to_name]+1 end]
    }
    dict update groups [regsub {\[[0-9]+\]} $name {[*]}] counts {
      dict incr counts chains
      dict incr counts buffers $size
    }
  }
  puts ""
  puts $label
  puts [format "%7s %7s  %s" chains buffers name]
  foreach name [lsort [dict keys $groups]] {
    puts [format "%7d %7d  %s" [dict get $groups $name chains] [dict get $groups $name buffers] $name]
  }
}

# everything else, listed
puts ""
puts "other chains"
foreach row $rows {
  lassign $row cause size head from_kind from_name to_kind to_name
  if {$cause eq "other"} {
    puts [format "  %-24s %2d buffers  %s %s -> %s %s" $head $size $from_kind [bare $from_name] $to_kind [bare $to_name]]
  }
}

# one line a chain
if {[info exists ::env(PSA_DETAIL)] && $::env(PSA_DETAIL) ne ""} {
  set detail [open $::env(PSA_DETAIL) w]
  puts $detail [join {cause buffers head launch_kind launch end_kind end launch_leaf capture_leaf launch_ps capture_ps} \t]
  foreach row $rows {
    lassign $row cause size head from_kind from_name to_kind to_name
    set clocks [list - - - -]
    if {$from_kind eq "flop" && $to_kind in {D SI}} {
      set clocks [list [lindex [flop_clock $from_name] 0] [lindex [flop_clock [owner $to_name]] 0] \
                    [lindex [flop_clock $from_name] 3] [lindex [flop_clock [owner $to_name]] 3]]
    }
    puts $detail [join [lmap field [concat $row $clocks] {bare $field}] \t]
  }
  close $detail
}

# checks
set failures {}
set counted [tcl::mathop::+ {*}[dict values $buffers]]
if {$counted != $total} {
  lappend failures "$counted buffers counted in chains, $total found by name"
}
foreach line $missing {
  lappend failures "no clock arrival for $line"
}
if {[info exists ::env(PSA_HOLD_LIMIT)] && $::env(PSA_HOLD_LIMIT) ne ""} {
  if {$total > $::env(PSA_HOLD_LIMIT)} {
    lappend failures "$total hold buffers, over the limit of $::env(PSA_HOLD_LIMIT)"
  } else {
    puts "ok   $total hold buffers within the limit of $::env(PSA_HOLD_LIMIT)"
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "hold causes: FAIL"
  exit 1
}
puts "hold causes: PASS"
