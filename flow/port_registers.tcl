# Registers at the ports are found by walking the netlist from each port across
# buffers and logic, hold buffers included, forward from the inputs to a
# register's data pin and backward from the outputs to a register's output.
proc is_register {inst} {
  return [string match "*DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]]
}

proc port_registers {pattern direction} {
  set found {}
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "forward" && [$iterm isOutputSignal]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
          if {$direction eq "forward" && [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
          if {$direction eq "backward" && [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

