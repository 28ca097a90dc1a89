# scan enable tree
# scan_en reaches every scan flop and clock gate (about 4,900 pins). Left to
# repair_design on placement estimates, its leaves ended up to 16 ps over the
# slew limit once extracted (run 06), so the tree is planned here instead. The
# sinks are split by recursive bisection into leaf groups of at most 24 pins,
# the leaf buffers into groups of at most 8, and so on up to the port buffer.
# clock_port comes from scan_stitch.tcl, which sources this file.
set block [ord::get_db_block]

set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getMTerm] getName] ne "A"} {
  utl::error FLW 980 "scan enable: expected one port buffer on scan_en"
}
set port_buffer [[lindex $port_loads 0] getInst]
set root_net [[$port_buffer findITerm Y] getNet]

proc item_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y item} entries in half across its longer side until
# every group holds at most limit entries.
proc bisect {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [bisect [lrange $sorted $half end] $limit]]
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [ord::microns_to_dbu 0.27]
  set site_width [ord::microns_to_dbu 0.054]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The timing-driven placer has already buffered the net. Its buffers are
# collected with the pins below them and removed.
set pins {}
set old_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend pins $iterm
    } else {
      utl::error FLW 983 "scan enable: [$inst getName] [[$iterm getMTerm] getName] is neither a buffer nor a scan enable"
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# One level of buffers, each driving one group of the entries below it
# (pins at the first level, buffers above).
proc buffer_level {entries limit master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set next {}
  set index 0
  foreach group [bisect $entries $limit] {
    set net [odb::dbNet_create $block "${prefix}_$index"]
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set x_sum 0
    set y_sum 0
    foreach entry $group {
      lassign $entry x y item kind
      incr x_sum $x
      incr y_sum $y
      if {$kind eq "pin"} {
        $item disconnect
        $item connect $net
      } else {
        [$item findITerm A] connect $net
      }
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    place_at $buffer $x $y
    lappend next [list $x $y $buffer buffer]
    incr index
  }
  utl::info FLW 981 "scan enable: [llength $next] $master_name buffers named $prefix"
  return $next
}

# The cfg_clk registers take scan_en like a crossing, bounded by one core_clk
# period from core_clk's reference, so they get a short branch of their own.
set core_entries {}
set cfg_entries {}
foreach iterm $pins {
  set inst [$iterm getInst]
  lassign [item_location $inst] x y
  if {[clock_port [[$inst findITerm CLK] getNet]] eq "cfg_clk"} {
    lappend cfg_entries [list $x $y $iterm pin]
  } else {
    lappend core_entries [list $x $y $iterm pin]
  }
}
set sink_count [llength $pins]

set entries [buffer_level $cfg_entries 24 BUFx6f_ASAP7_75t_L scan_en_cfg]
set level 0
set limits {24 8 8 8}
set masters {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set core_top $core_entries
while {[llength $core_top] > 8 || $level == 0} {
  set core_top [buffer_level $core_top [lindex $limits $level] [lindex $masters $level] scan_en_$level]
  incr level
}
set entries [concat $entries $core_top]
set buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] scan_en_*buffer_*]]
foreach entry $entries {
  [[lindex $entry 2] findITerm A] connect $root_net
}
$port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
utl::info FLW 982 "scan enable: $sink_count pins under $buffers buffers in $level levels, [llength $old_buffers] placement buffers removed"
