# Table and netlist readers

# read a tab-separated table whose first uncommented line names the columns
proc read_table {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  set header {}
  set rows {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path: [llength $fields] fields where [llength $header] are named: '$line'"
    }
    set row {}
    foreach name $header value $fields {
      dict set row $name $value
    }
    lappend rows $row
  }
  return $rows
}

# list the modules and the cell instances of a structural netlist
proc read_netlist {path} {
  if {![file readable $path]} {
    error "cannot read netlist $path"
  }
  set channel [open $path r]
  set modules {}
  set instances {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
      lappend modules $name
    } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
      if {$cell ni {module input output inout wire reg assign always initial}} {
        lappend instances [list $cell [instance_path [string trimleft $instance \\]]]
      }
    }
  }
  close $channel
  if {[llength $modules] == 0} {
    error "$path holds no module"
  }
  return [list $modules $instances]
}

# write hierarchy with dots, whichever separator synthesis used
proc instance_path {name} {
  return [string map {/ .} $name]
}

# tell a memory macro or clock gate of sky130 by its cell name
proc sky130_mapped_cell {cell} {
  return [expr {[string match sky130_sram_* $cell]
                || [string match sky130_fd_sc_hd__sdlclkp_* $cell]
                || [string match sky130_fd_sc_hd__dlclkp_* $cell]}]
}
