# placed database: legal placement, a connected supply grid and the Vt mix
read_db $::env(PSA_ODB)

# PSA_PERTURB=slvt turns every LVT cell into its SLVT twin first, to see the check fail
if {[info exists ::env(PSA_PERTURB)] && $::env(PSA_PERTURB) eq "slvt"} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_L" $name]} {
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}

set failures 0
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "ok   placement legal"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  } else {
    puts "ok   supply $net connected"
  }
}

# every supply pin of every instance on a supply net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL supply: $unconnected supply pins on no net"
  incr failures
} else {
  puts "ok   every supply pin on a net"
}

# Vt mix: SLVT at most 28% of the logic cells (taps and fill left out)
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  incr logic
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
if {$logic == 0 || $share > 28.0} {
  puts [format "FAIL SLVT share %.1f%% of %d cells (limit 28%%)" $share $logic]
  incr failures
} else {
  puts [format "ok   SLVT share %.1f%% of %d cells (limit 28%%)" $share $logic]
}

if {$failures > 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
