# placed database: legal placement and a connected supply grid
# usage: openroad -exit scripts/check_placed.tcl, with PSA_ODB set
read_db $::env(PSA_ODB)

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

if {$failures > 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
