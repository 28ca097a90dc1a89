# Procedures that both passes of the closure stage use (flow/eco.tcl and
# flow/eco_vt.tcl).

proc child_session {threads script} {
  exec [info nameofexecutable] -no_init -no_splash -threads $threads << $script >@ stdout 2>@ stderr
}

proc typical_slew {pin} {
  set scene [sta::find_scene typical]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scene max 0 4])}]
    }
  }
  return $slew
}

proc timing_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set clock_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [typical_slew $pin])}]
  }
  return [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew_pins [sta::max_slew_violation_count] \
    slew_spare [expr {100.0 * [sta::max_slew_check_slack_limit]}] \
    cap_pins [sta::max_capacitance_violation_count] \
    cap_spare [expr {100.0 * [sta::max_capacitance_check_slack_limit]}] \
    clock_slew $clock_slew]
}

proc report_figures {label figures} {
  dict with figures {
    utl::info FLW 991 [format "eco %s: setup SS %.1f ps, hold FF %.1f ps (%d endpoints), %d slew and %d capacitance pins over, spare slew %.0f%% and cap %.0f%%, clock pin slew TT %.1f ps" \
      $label $setup $hold $hold_endpoints $slew_pins $cap_pins $slew_spare $cap_spare $clock_slew]
  }
}

# A cell's Vt flavors (_L, _SL, _R) have the same size and pin shapes and
# differ only in the implant layer, so a change of flavor alone needs no new
# wires and no new place.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {_ASAP7_75t}]
}

# libraries and corners
# The typical corner serves the clock-pin slew, which sign-off limits there.
proc load_libraries {} {
  set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
  define_corners {*}[dict keys $libraries]
  dict for {corner files} $libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  return $libraries
}
