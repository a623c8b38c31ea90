# Memory clock check on small netlists

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set case $::env(CLOCK_CASE)
set expected $::env(CLOCK_EXPECT)

# Load the case
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog tests/clock_tree/memories.v
link_design $case

# Run the check and compare its verdict with the one expected
source flow/memory_clocks.tcl
puts "Case $case: checking, expected to $expected"
set failed [catch {check_memory_clocks {A_CLK B_CLK}} message]
set verdict [expr {$failed ? "stop" : "pass"}]
if {$failed} { puts "Case $case: the check stopped: $message" }
if {$verdict ne $expected} {
  puts "FAIL case $case: the check did $verdict, expected $expected"
  exit 1
}
puts "PASS case $case: the check did $verdict"
