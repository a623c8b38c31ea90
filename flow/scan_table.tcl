# Scan chain table of one layout

foreach lib $::env(SCAN_TABLE_LIBS) { read_liberty $lib }
read_db $::env(SCAN_TABLE_DB)
set block [ord::get_db_block]
set level [$block getName]
set chain_count $::env(SCAN_TABLE_CHAINS)
puts "Tracing $chain_count chains of $level in $::env(SCAN_TABLE_DB)"

proc plain {name} { return [string map {\\ ""} $name] }

proc lib_cell {inst} { return [get_lib_cells -quiet [[$inst getMaster] getName]] }

proc has_pin {inst pin} { return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}] }

# Clock port behind a clock pin, through buffers, inverters and clock gates, with ~ for an odd
# number of inverters
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "~" : ""}][$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set cell [lib_cell $inst]
    if {$cell eq ""} { break }
    if {[get_property $cell is_clock_gate]} {
      set sig_type CLOCK
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set sig_type SIGNAL
      if {[get_property $cell is_inverter]} { set inverted [expr {!$inverted}] }
    } else {
      break
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq $sig_type} { set net [$input getNet] }
    }
  }
  return "?"
}

# Scan elements that a net reaches through buffers and inverters
proc next_links {net end_port} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} { lappend found [list end $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} { lappend found [list block $inst $index] }
        continue
      }
      if {$pin eq "SCD" && [has_pin $inst SCE]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && ([has_pin $inst GATE_N] || [has_pin $inst GATE])} {
        lappend found [list latch $inst]
      } else {
        set cell [lib_cell $inst]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        }
      }
    }
  }
  return $found
}

# Chains of a partition under this level, as its own table run listed them
set block_chains {}
if {[info exists ::env(SCAN_TABLE_BLOCKS)] && $::env(SCAN_TABLE_BLOCKS) ne ""} {
  set channel [open $::env(SCAN_TABLE_BLOCKS)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] >= 4} {
      lassign $line master index length clocks
      dict set block_chains $master $index [list $length [split $clocks ,]]
    }
  }
  close $channel
}

# Follow each chain from its scan input to its scan output
set chains {}
set latches {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set clocks {}
  set through {}
  set chain_latches {}
  set pending_latch ""
  set last ""
  while {1} {
    set links [next_links $net $out_port]
    if {[llength $links] != 1} {
      error "scan table: chain $chain has [llength $links] links after [expr {$last eq "" ? $in_port : [plain [$last getName]]}]"
    }
    lassign [lindex $links 0] kind inst index
    if {$kind eq "end"} { break }
    if {$kind eq "latch"} {
      set pending_latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$kind eq "flop"} {
      set tree [clock_root [$inst findITerm CLK]]
      set trees [list $tree]
      incr length
      set net [[$inst findITerm Q] getNet]
      if {"top" ni $through} { lappend through top }
    } else {
      set master [[$inst getMaster] getName]
      if {![dict exists $block_chains $master $index]} { error "scan table: no table of $master chain $index" }
      lassign [dict get $block_chains $master $index] inner_length inner_clocks
      set trees {}
      foreach clock $inner_clocks { lappend trees [clock_root [$inst findITerm $clock]] }
      incr length $inner_length
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      lappend through "[plain [$inst getName]] $index"
    }
    if {$pending_latch ne ""} {
      # Name the phase in which the latch is open
      set low_open [has_pin $pending_latch GATE_N]
      set gate [clock_root [$pending_latch findITerm [expr {$low_open ? "GATE_N" : "GATE"}]]]
      set open_low [expr {$low_open != [string match ~* $gate]}]
      set open "[string trimleft $gate ~] [expr {$open_low ? "low" : "high"}]"
      lappend chain_latches [plain [$pending_latch getName]]
      lappend latches [list [plain [$pending_latch getName]] $chain [lindex $clocks end] [lindex $trees 0] \
        [plain [$last getName]] [plain [$inst getName]] $open]
      set pending_latch ""
    }
    foreach tree $trees {
      if {[lindex $clocks end] ne $tree} { lappend clocks $tree }
    }
    set last $inst
  }
  lappend chains [list $chain $in_port $out_port $length $clocks $through $chain_latches]
  puts "Chain $chain: $length cycles, clocks [join $clocks { > }], lockup latches [llength $chain_latches]"
}

# Chain list for a level above, master, chain, length and clock ports
set channel [open $::env(SCAN_TABLE_LIST) w]
foreach entry $chains {
  lassign $entry chain in_port out_port length clocks
  puts $channel [list [$block getName] $chain $length [join $clocks ,]]
}
close $channel

proc rst_table {header rows} {
  set widths {}
  foreach column $header { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths { lappend rule [string repeat = $width] }
  set lines [list [join $rule " "]]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines [join $rule " "]
      continue
    }
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines [join $rule " "]
  return [join $lines "\n"]
}

# Section of this level
set rows {}
foreach entry $chains {
  lassign $entry chain in_port out_port length clocks through chain_latches
  set names {}
  foreach name $chain_latches { lappend names "``$name``" }
  set parts {}
  foreach part $through { lappend parts [expr {$part eq "top" ? "own flops" : "``[lindex $part 0]`` chain [lindex $part 1]"}] }
  lappend rows [list $chain "``$in_port``" "``$out_port``" $length [join $parts ", "] [join $clocks " > "] \
    [expr {[llength $names] ? [join $names ", "] : "none"}]]
}
set channel [open $::env(SCAN_TABLE_OUT) w]
set title "Chains of ``$level``"
puts $channel "$title\n[string repeat ~ [string length $title]]\n"
puts $channel [rst_table {chain "scan in" "scan out" length "runs through" "clock trees in order" "lockup latches"} $rows]
puts $channel ""
if {[llength $latches]} {
  set rows {}
  foreach latch $latches {
    lassign $latch name chain from to launch capture open
    lappend rows [list "``$name``" $chain "$from > $to" "$open" "``$launch``" "``$capture``"]
  }
  puts $channel [rst_table {"lockup latch" chain joins "open while" "after flop" "before flop"} $rows]
} else {
  puts $channel "No chain of ``$level`` passes from one clock tree to another, so it holds no lockup latch."
}
puts $channel ""
close $channel
puts "Lockup latches of $level: [llength $latches]"
