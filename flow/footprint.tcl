source $::env(PSA_PLAN)

set block [ord::get_db_block]
set ::die_x0 0
set ::die_y0 0
set ::die_x1 $::plan(die_width)
set ::die_y1 $::plan(die_height)
set core_x0 $::plan(core_x)
set core_y0 $::plan(core_y)
set core_x1 [expr {$core_x0 + $::plan(core_width)}]
set core_y1 [expr {$core_y0 + $::plan(core_height)}]
set lane_pitch $::plan(lane_pitch)

# track grids of the pin layers
set ::m5_offset 0.012
set ::m5_pitch 0.048
set ::m4_offset 0.012
set ::m4_pitch 0.048

proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc ports_by_bit {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $names]
}

proc edge_pin {name edge position} {
  global die_x0 die_y0 die_x1 die_y1 m5_offset m5_pitch m4_offset m4_pitch
  switch $edge {
    north {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
        -location [list [on_track $position $m5_offset $m5_pitch] $die_y1] -force_to_die_boundary
    }
    south {
      place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
        -location [list [on_track $position $m5_offset $m5_pitch] $die_y0] -force_to_die_boundary
    }
    west {
      place_pin -pin_name $name -layer M4 -pin_size {0.192 0.024} \
        -location [list $die_x0 [on_track $position $m4_offset $m4_pitch]] -force_to_die_boundary
    }
  }
}

# symbol input on the north edge
# Lane L holds bits 8L to 8L+7, lane 0 westmost, each bit over its own column.
foreach name [ports_by_bit {sym_in_data[*]}] {
  set bit [bit_of $name]
  set lane [expr {$bit / 8}]
  set x [expr {$core_x0 + $lane * $lane_pitch + ($bit % 8 + 0.5) * $lane_pitch / 8}]
  edge_pin $name north $x
}
edge_pin sym_in_valid north [expr {($core_x0 + $core_x1) / 2 + $lane_pitch / 16}]

# symbol output on the south edge, with each lane's start flag after its data
foreach name [ports_by_bit {sym_out_data[*]}] {
  set bit [bit_of $name]
  set lane [expr {$bit / 8}]
  set x [expr {$core_x0 + $lane * $lane_pitch + ($bit % 8 + 0.5) * $lane_pitch / 9}]
  edge_pin $name south $x
}
foreach name [ports_by_bit {sym_out_start[*]}] {
  set lane [bit_of $name]
  set x [expr {$core_x0 + $lane * $lane_pitch + 8.5 * $lane_pitch / 9}]
  edge_pin $name south $x
}
edge_pin sym_out_valid south [expr {($core_x0 + $core_x1) / 2 + $lane_pitch / 18}]

# west edge, north to south
# The clocks sit mid-edge, where the core_clk trunk leaves for the middle of the strip.
set west_pins {}
foreach pattern {scan_en scan_in[*] scan_out[*] cfg_rst_n cfg_clk core_clk core_rst_n
                 reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]} {
  lappend west_pins {*}[ports_by_bit $pattern]
}
set west_step [expr {($core_y1 - $core_y0) / [llength $west_pins]}]
set y [expr {$core_y1 - $west_step / 2}]
foreach name $west_pins {
  edge_pin $name west $y
  set y [expr {$y - $west_step}]
}

# macros
# Rings are told apart by their generate index. Each is fixed on the site
# grid, so rows cut cleanly at its halo.
set macros [list [list score fakeram_256x64 {}]]
foreach index {0 1 2 3} {
  lappend macros [list ring$index fakeregfile_128x64 [format {g_ring\\?\[%d\\?\]} $index]]
}
foreach entry $macros {
  lassign $entry role master name_pattern
  set x $::plan(${role}_x)
  set y $::plan(${role}_y)
  set orient $::plan(${role}_orient)
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$name_pattern ne "" && ![regexp $name_pattern [$inst getName]]} continue
    lappend found $inst
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: $role matches [llength $found] instances of $master"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "floorplan: $role [$inst getName] at $x $y $orient"
}
