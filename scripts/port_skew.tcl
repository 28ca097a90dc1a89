# Clock arrival at the port registers against the mean of all registers, one
# corner a session (PSA_CORNER slow or fast). Reads PSA_ODB and, if given,
# PSA_SPEF; otherwise parasitics are estimated from placement.
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set nldm $platform/lib/NLDM
set corner $::env(PSA_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set libraries [glob $nldm/asap7sc7p5t_*_LVT_${tag}_*.lib* $nldm/asap7sc7p5t_*_SLVT_${tag}_*.lib*]
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(PSA_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
if {[info exists ::env(PSA_SPEF)] && $::env(PSA_SPEF) ne ""} {
  read_spef $::env(PSA_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# sign-off's port skew limit on ASAP7: 5% of the period from the mean
set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
set limit [expr {0.05 * $period}]
if {[info exists ::env(PSA_LIMIT_PS)]} {
  set limit $::env(PSA_LIMIT_PS)
}

# latency of every register clock pin, macros left out as sign-off does
set all [::clock_arrival::latencies [::clock_arrival::macros]]
proc latency_ps {clock pin} {
  global all
  set corners [dict get $all $clock $pin]
  return [expr {[lindex [dict values $corners] 0] * 1e12}]
}

set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

source [file dirname [info script]]/../flow/port_registers.tcl

proc clocked {names} {
  global registers
  set kept {}
  foreach name $names {
    if {[dict exists $registers $name]} {
      lappend kept $name
    }
  }
  return $kept
}

set rows [dict create]
dict set rows in [clocked [port_registers sym_in_* forward]]
dict set rows out [clocked [port_registers sym_out_* backward]]
# the chain ends of core_clk, since chain 0 ends on a cfg_clk flop
set chain_ends {}
foreach name [clocked [port_registers scan_out* backward]] {
  if {[dict exists $all core_clk [dict get $registers $name]]} {
    lappend chain_ends $name
  }
}
dict set rows scan $chain_ends

# PSA_PERTURB=late swaps the leaf buffer of one IN register for a delay
# cell, a broken tree that the check must reject
if {[info exists ::env(PSA_PERTURB)] && $::env(PSA_PERTURB) eq "late"} {
  # the latest IN register whose leaf is driven by a buffer, not a clock gate
  set latest {}
  foreach name [dict get $rows in] {
    lappend latest [list $name [latency_ps core_clk [dict get $registers $name]]]
  }
  set buffer ""
  foreach entry [lsort -real -decreasing -index 1 $latest] {
    set name [lindex $entry 0]
    set victim [[ord::get_db_block] findInst $name]
    foreach iterm [[[$victim findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne ""} break
  }
  if {$buffer eq ""} {
    puts "FAIL setup: no IN register on a buffered leaf to perturb"
    exit 2
  }
  $buffer swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  if {[[$buffer getMaster] getName] ne "HB4xp67_ASAP7_75t_L"} {
    puts "FAIL setup: leaf buffer [$buffer getName] could not be swapped"
    exit 2
  }
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  puts "perturbed: leaf buffer [$buffer getName] of [$victim getName] swapped for HB4xp67"
}

set failures 0
set mean 0.0
set count 0
dict for {pin corners} [dict get $all core_clk] {
  set mean [expr {$mean + [lindex [dict values $corners] 0] * 1e12}]
  incr count
}
set mean [expr {$mean / $count}]
puts [format "corner %s: core_clk mean latency %.1f ps over %d registers, limit %.1f ps" $corner $mean $count $limit]
dict for {row names} $rows {
  if {![llength $names]} {
    puts "FAIL row $row: no registers found"
    incr failures
    continue
  }
  set low 1e9
  set high -1e9
  set sum 0.0
  set worst ""
  set worst_off 0.0
  foreach name $names {
    if {![dict exists $all core_clk [dict get $registers $name]]} {
      puts "FAIL row $row: no core_clk latency at $name"
      incr failures
      continue
    }
    set value [latency_ps core_clk [dict get $registers $name]]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set sum [expr {$sum + $value}]
    set off [expr {abs($value - $mean)}]
    if {$off > $worst_off} {
      set worst_off $off
      set worst $name
    }
  }
  set verdict [expr {$worst_off <= $limit ? "ok  " : "FAIL"}]
  if {$worst_off > $limit} {
    incr failures
  }
  puts [format "%s row %-3s %4d registers, insertion %.1f to %.1f ps (mean %.1f), worst %.1f ps from the mean at %s" \
    $verdict $row [llength $names] $low $high [expr {$sum / [llength $names]}] $worst_off $worst]
}
if {$failures} {
  puts "port skew: FAIL"
  exit 1
}
puts "port skew: PASS"
