# Simulation netlist for the power estimate

# Read the database
set db_path $::env(POWER_DB)
set out $::env(POWER_OUT)
read_db $db_path
set block [ord::get_db_block]
set top [$block getName]
puts "power_netlist: read $db_path ($top)"

# Tell supply pins and nets apart
proc is_supply {type} {
  return [expr {$type eq "POWER" || $type eq "GROUND"}]
}

# Split a bit name into its bus and index
proc split_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name match bus index]} {
    return [list $bus $index]
  }
  return [list $name -1]
}

# Collect the ports by bus
set port_width [dict create]
set port_direction [dict create]
set port_bits {}
foreach bterm [$block getBTerms] {
  if {[is_supply [$bterm getSigType]]} {
    continue
  }
  lassign [split_bit [$bterm getName]] bus index
  set width [expr {$index + 1}]
  if {![dict exists $port_width $bus] || [dict get $port_width $bus] < $width} {
    dict set port_width $bus $width
  }
  dict set port_direction $bus [string tolower [$bterm getIoType]]
  lappend port_bits [list $bus $index [$bterm getNet]]
}

# Write the module header and the port assignments
# Nets are renamed n_ID after their database id, so that the simulator's
# activity file maps back to the database without escaped names.
set handle [open $out/netlist.sv w]
puts $handle "`timescale 1ns / 1ps"
set declarations {}
dict for {bus width} $port_width {
  set direction [dict get $port_direction $bus]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  $direction wire $range$bus"
}
puts $handle "module $top ("
puts $handle [join $declarations ",\n"]
puts $handle ");"

set nets 0
foreach net [$block getNets] {
  if {[is_supply [$net getSigType]]} {
    continue
  }
  puts $handle "  wire n_[$net getId];"
  incr nets
}

foreach bit $port_bits {
  lassign $bit bus index net
  if {$net eq "NULL"} {
    continue
  }
  set port [expr {$index >= 0 ? "$bus\[$index\]" : $bus}]
  if {[dict get $port_direction $bus] eq "input"} {
    puts $handle "  assign n_[$net getId] = $port;"
  } else {
    puts $handle "  assign $port = n_[$net getId];"
  }
}

# Write each cell with its pins
# A bus bit without a net takes 0 on an input and an open wire on an output.
set cells 0
set open 0
foreach inst [$block getInsts] {
  set pins [dict create]
  set width [dict create]
  set direction [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[is_supply [$mterm getSigType]]} {
      continue
    }
    lassign [split_bit [$mterm getName]] bus index
    set net [$iterm getNet]
    dict set pins $bus $index [expr {$net eq "NULL" ? "" : "n_[$net getId]"}]
    dict set direction $bus [$mterm getIoType]
    if {![dict exists $width $bus] || [dict get $width $bus] <= $index} {
      dict set width $bus [expr {$index + 1}]
    }
  }
  if {![dict size $pins]} {
    continue
  }
  set connections {}
  dict for {bus bits} $pins {
    set indices -1
    if {![dict exists $bits -1]} {
      set indices {}
      for {set index [expr {[dict get $width $bus] - 1}]} {$index >= 0} {incr index -1} {
        lappend indices $index
      }
    }
    set values {}
    foreach index $indices {
      set value ""
      if {[dict exists $bits $index]} {
        set value [dict get $bits $index]
      }
      if {$value eq ""} {
        if {[dict get $direction $bus] eq "INPUT"} {
          set value "1'b0"
        } else {
          set value "open_[incr open]"
          puts $handle "  wire $value;"
        }
      }
      lappend values $value
    }
    if {[llength $values] == 1} {
      lappend connections ".$bus\([lindex $values 0]\)"
    } else {
      lappend connections ".$bus\(\{[join $values ", "]\}\)"
    }
  }
  puts $handle "  [[$inst getMaster] getName] cell_[$inst getId] ([join $connections ", "]);"
  incr cells
}
puts $handle "endmodule"
close $handle
puts "power_netlist: wrote $out/netlist.sv with $cells cells and $nets nets"
