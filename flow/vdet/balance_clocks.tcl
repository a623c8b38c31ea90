# Balance of the AXI and pixel clocks to the core clock

set ::clock_tree_built 1
source flow/load.tcl
load_stage 9_cts
estimate_parasitics -placement

# Report the mean arrival of each clock at its registers
proc arrivals {label} {
  set text {}
  foreach clock [concat $::balanced_clocks $::reference_clock] {
    lappend text [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
  }
  puts "$label: [join $text {, }]"
}
arrivals "Mean clock arrival before balance"

# Take a trial delay cell out again and give its loads back to the port's net
proc undo_delay {name port_net} {
  set inst [[block] findInst $name]
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Delay each clock at its port until its registers see the core clock's mean arrival.
# The builder balances each tree alone, and the core tree waits for the engines' insertion delay,
# which leaves the other registers far ahead of the core registers they exchange data with. The
# pixel clock is asynchronous in function, but in scan shift all three ports carry one clock and
# the chains cross from the pixel registers into the core.
# Each step tries the delay cells from the longest down and keeps the first that does not leave
# the clock later than the core clock by more than the gap it closes. A longer cell that would
# overshoot is taken out again, because a late AXI tree costs the paths into the core.
set added {}
foreach clock $balanced_clocks {
  set port [[block] findBTerm $clock]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [microns [$pin_box xCenter]]
  set y [microns [$pin_box yCenter]]
  set inward [expr {$y > [microns [[[block] getCoreArea] yCenter]] ? -1.0 : 1.0}]
  set count 0
  for {set step 0} {$step < $balance_steps} {incr step} {
    set gap [expr {[mean_clock_arrival $reference_clock] - [mean_clock_arrival $clock]}]
    if {$gap < $balance_tolerance} { break }
    set kept 0
    foreach cell $balance_delay_cells {
      set name "${clock}_delay_$step"
      set port_net [$port getNet]
      set inst [insert_buffer -net [$port_net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [list $x [expr {$y + $inward * (20.0 + 4.0 * $step)}]]]
      foreach iterm [[[block] findInst [get_full_name $inst]] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
        [$iterm getNet] setSigType CLOCK
      }
      estimate_parasitics -placement
      set after [expr {[mean_clock_arrival $reference_clock] - [mean_clock_arrival $clock]}]
      if {-$after <= $balance_tolerance || -$after < $gap} {
        puts [format "Delay cell %s (%s): gap %.3f ns, then %.3f ns" $name $cell $gap $after]
        lappend added $inst
        incr count
        set kept 1
        break
      }
      puts [format "Delay cell %s (%s) taken out: gap %.3f ns, then %.3f ns" $name $cell $gap $after]
      undo_delay [get_full_name $inst] $port_net
      estimate_parasitics -placement
    }
    if {!$kept} { break }
  }
  puts "Delay cells at the root of $clock: $count"
}

# Keep the delay from the repairs, which would take it out as a useless buffer
if {[llength $added]} { set_dont_touch $added }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
arrivals "Mean clock arrival after balance"
report_clock_latency
report_worst_slack -min

save_stage 9_balance
