# Memory clock checks

# Clock gate masters of the kit, and the one that the settings name
set clock_gate_patterns {sg13g2_slgcp_* sg13g2_lgcp_*}
if {[info exists clock_gate_cell]} { lappend clock_gate_patterns $clock_gate_cell }

proc is_clock_gate {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::clock_gate_patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Return the input of a buffer, inverter or delay cell, or NULL for any other cell
proc clock_pass_input {inst} {
  if {[[$inst getMaster] isBlock]} { return NULL }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} { return [lindex $inputs 0] }
  return NULL
}

# Trace a clock net back to its port through buffers, inverters, delay cells and clock gates.
# Returns the port (empty where none is reached), the gates passed from the net outward, and what
# stopped the trace short of a port.
proc trace_clock_net {net} {
  set gates {}
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} { return [list "" $gates "an open pin"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates ""] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} { return [list "" $gates "net [$net getName] without a driver"] }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      lappend gates [$inst getName]
      set clock_pin [$inst findITerm CLK]
      set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
      continue
    }
    set input [clock_pass_input $inst]
    if {$input eq "NULL"} { return [list "" $gates "[$inst getName] ([[$inst getMaster] getName])"] }
    set net [$input getNet]
  }
  return [list "" $gates "a loop"]
}

# Stop when a memory clock pin is reached through a clock gate, or reaches no clock port.
# A gated memory clock would drop writes as well as reads.
proc check_memory_clocks {pin_names} {
  set checked 0
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin $pin_names {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { continue }
      incr checked
      lassign [trace_clock_net [$iterm getNet]] port gates stop
      if {[llength $gates]} {
        lappend faults "[$inst getName]/$pin is gated by [join $gates {, }]"
      } elseif {$port eq ""} {
        lappend faults "[$inst getName]/$pin reaches no clock port, it stops at $stop"
      }
    }
  }
  puts "Memory clock pins checked: $checked, gated or untraced: [llength $faults]"
  foreach fault $faults { puts "  $fault" }
  if {$checked == 0} {
    error "memory clocks: no memory has a clock pin named [join $pin_names {, }], so nothing was checked"
  }
  if {[llength $faults]} {
    error "memory clocks: [llength $faults] memory clock pins are gated or untraced"
  }
}
