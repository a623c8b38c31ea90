# Scan stitch by location

source flow/load.tcl
load_stage 4_gpl

# Name the synchronizer instances from the RTL
set sync_names {}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  set pattern "\\m${sync_module}\\M\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)"
  foreach {match name} [regexp -all -inline $pattern $text] { lappend sync_names $name }
}
set sync_names [lsort -unique $sync_names]
puts "Synchronizer instances: [llength $sync_names] ($sync_names)"

proc in_synchronizer {inst} {
  set path [string map {\\ ""} [$inst getName]]
  foreach part [split $path /] {
    regsub {\[\d+\]$} $part "" part
    if {$part in $::sync_names} { return 1 }
  }
  return 0
}

# Collect the scan flops with their places
set scan_masters {}
foreach {plain scan} $scan_cells { lappend scan_masters $scan }
set flops {}
foreach inst [std_cells] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set box [$inst getBBox]
  lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: $count scan flops for $scan_chains chains" }
puts "Scan flops: $count"

# Order a set of flops in columns, alternating up and down, west or east first
proc serpentine {flops westward} {
  set column_width 30.0
  set columns {}
  foreach flop $flops {
    set column [expr {int(floor([lindex $flop 1] / $column_width))}]
    dict lappend columns $column $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} { set keys [lreverse $keys] }
  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend ordered {*}$column
    set upward [expr {!$upward}]
  }
  return $ordered
}

# Cut the flops into bands of equal count, and loop each band from the east edge and back
set by_height [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set band [lrange $by_height $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $band] / 2}]
  set outward [serpentine [lrange $band 0 [expr {$half - 1}]] 1]
  set homeward [serpentine [lrange $band $half end] 0]
  set order {}
  foreach flop [concat $outward $homeward] { lappend order [lindex $flop 0] }

  # Never end a chain on a synchronizer stage
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![in_synchronizer [lindex $order $last]]} { break }
  }
  if {$last < 0} { error "scan stitch: chain $chain holds synchronizer flops only" }
  set tail [lindex $order $last]
  set order [concat [lreplace $order $last $last] [list $tail]]
  lappend chains $order
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[string map {\\ "" / _ [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a port's old driver once nothing else reads it
proc release_net {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} { return }
  foreach inst $drivers {
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
    }
    if {!$others} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from its scan input to its scan output
set listing [open $reports/scan_chains.txt w]
set scan_enable_net [port_net $scan_enable]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set scan_enable_pin [$inst findITerm SCE]
    if {[$scan_enable_pin getNet] ne $scan_enable_net} {
      if {[$scan_enable_pin getNet] ne "NULL"} { $scan_enable_pin disconnect }
      $scan_enable_pin connect $scan_enable_net
    }
    set previous [output_net $inst Q]
    puts $listing "$chain [$inst getName]"
  }
  set out_port [[block] findBTerm "$scan_out_port\[$chain\]"]
  if {$out_port eq "NULL"} { error "scan stitch: no port $scan_out_port\[$chain\]" }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    release_net $old_net
  }
  $out_port connect $previous
  puts [format "Chain %d: %d flops, ends on %s" $chain [llength $order] [[lindex $order end] getName]]
}
close $listing

save_stage 5_stitch
