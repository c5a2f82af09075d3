# Macro and grid check of an ECO
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "check_frozen: PASS $name: $detail"
  } else {
    puts "check_frozen: FAIL $name: $detail"
    incr failures
  }
}

# Open the start (FROZEN_START) and final (FROZEN_FINAL) databases
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "check_frozen: FAIL $variable names no database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  puts "check_frozen: read $::env($variable)"
  return [[$db getChip] getBlock]
}
set start [open_block FROZEN_START]
set final [open_block FROZEN_FINAL]

# Compare each macro's master, place, orientation and status
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}
set start_macros [macros $start]
set final_macros [macros $final]
set differ {}
dict for {name entry} $start_macros {
  if {![dict exists $final_macros $name]} {
    lappend differ "$name missing"
  } elseif {[dict get $final_macros $name] ne $entry} {
    lappend differ "$name was $entry, is [dict get $final_macros $name]"
  }
}
dict for {name entry} $final_macros {
  if {![dict exists $start_macros $name]} {
    lappend differ "$name added"
  }
}
check macros [expr {[dict size $start_macros] > 0 && ![llength $differ]}] \
  "[dict size $start_macros] macros in the start, [dict size $final_macros] in the final database; [expr {[llength $differ] ? [join [lrange $differ 0 4] {; }] : "none moved"}]"

# Compare each supply net's block pins, wires and vias
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set list {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend list [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend list [list via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend list [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    dict set shapes [$net getName] [lsort $list]
  }
  return $shapes
}
set start_grid [grid_shapes $start]
set final_grid [grid_shapes $final]
if {![dict size $start_grid]} {
  check grid 0 "the start database has no supply net"
}
dict for {name shapes} $start_grid {
  if {![dict exists $final_grid $name]} {
    check grid_$name 0 "supply net $name is missing from the final database"
    continue
  }
  set after [dict get $final_grid $name]
  set lost 0
  set gained 0
  set first ""
  foreach shape $shapes {
    if {[lsearch -exact -sorted $after $shape] < 0} {
      incr lost
      if {$first eq ""} {
        set first "lost $shape"
      }
    }
  }
  foreach shape $after {
    if {[lsearch -exact -sorted $shapes $shape] < 0} {
      incr gained
      if {$first eq ""} {
        set first "gained $shape"
      }
    }
  }
  check grid_$name [expr {$lost == 0 && $gained == 0}] \
    "[llength $shapes] pins, wires and vias in the start; $lost lost and $gained gained[expr {$first ne "" ? ", first $first" : ""}]"
}
dict for {name shapes} $final_grid {
  if {![dict exists $start_grid $name]} {
    check grid_$name 0 "supply net $name is new in the final database"
  }
}

if {$failures} {
  puts "check_frozen: FAIL, $failures checks failed"
  exit 1
}
puts "check_frozen: PASS"
