# Slack of the paths through the metal revision's nets (eco_*), one corner a
# session: setup at slow, hold at fast, at the period that PSA_CORE_PERIOD_PS
# gives the SDC. Reads PSA_ODB and PSA_SPEF; PSA_NETS may name other nets.
# Ends with "eco paths: PASS" (status 0) when every such path has slack, or
# "eco paths: FAIL" (status 1); no eco net or no path through one fails.
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set nldm $platform/lib/NLDM
set corner $::env(PSA_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
foreach library [concat [glob $nldm/asap7sc7p5t_*_LVT_${tag}_*.lib* $nldm/asap7sc7p5t_*_SLVT_${tag}_*.lib*] \
                   $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(PSA_ODB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PSA_SDC)
read_spef $::env(PSA_SPEF)

set period [expr {[[sta::find_clock core_clk] period] * 1e12}]
puts [format "corner %s, core_clk %.0f ps, %s paths" $corner $period [dict get {max setup min hold} $check]]

set pattern [expr {[info exists ::env(PSA_NETS)] ? $::env(PSA_NETS) : "eco_*"}]
set nets [lsort [lmap net [[ord::get_db_block] getNets] {
  if {![string match $pattern [$net getName]]} continue
  $net getName
}]]
set failures 0
if {![llength $nets]} {
  puts "FAIL no net matches $pattern in $::env(PSA_ODB)"
  incr failures
}
set worst 1e9
foreach name $nets {
  set paths [find_timing_paths -through [get_nets $name] -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    # the held write data cross from cfg_clk, whose paths carry no hold check
    if {$check eq "min" && [llength [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1]]} {
      puts [format "%-20s  no hold check (setup-timed paths only)" $name]
      continue
    }
    puts "FAIL $name: no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-20s %8.1f ps  %s -> %s" $name $slack $start $end]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    incr failures
  }
}
puts [format "worst %.1f ps" $worst]
if {$failures} {
  puts "eco paths: FAIL"
  exit 1
}
puts "eco paths: PASS"
exit 0
