# Floorplan check

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan/floorplan.odb"}]
set placed_file [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build/place/place.odb"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS_DB)] ? $::env(CHECK_CHAINS_DB) : "$build/stitch/stitch.odb"}]
set failures 0

# Report one check
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Open a database
proc open_block {path} {
  if {![file exists $path]} {
    puts "check_floorplan: FAIL missing database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  puts "check_floorplan: read $path"
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Utilization at the floorplan
# Counted as initialize_floorplan counts it: all instance area, macros
# included, over the core.
set block [open_block $floorplan_file]
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill cells aside, which fill every free site of a final database
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / [[$block getCoreArea] area]}]
}
set floorplan_utilization [utilization $block]
check utilization [expr {abs($floorplan_utilization - 47.0) <= 3.0}] \
  [format "%.1f%% at the floorplan, target 47 +- 3" $floorplan_utilization]

# Check the placed design from here on
set block [open_block $placed_file]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check_floorplan: placed utilization %.1f%% (fill cells aside), for information" [utilization $block]]

# Outline figures
# The die, the core, each memory's place and orientation and the pin spans
# are the fixed figures of flow/outline.tcl; the placed design must match
# them to the database unit.
source flow/outline.tcl
proc to_dbu {block values} {
  return [lmap value $values {expr {round($value * [$block getDbUnitsPerMicron])}}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check outline_die [expr {[box_list $die] eq [to_dbu $block $outline::die]}] \
  [format "die %s um, figures %s" [lmap v [box_list $die] {microns $block $v}] $outline::die]
check outline_core [expr {[box_list $core] eq [to_dbu $block $outline::core]}] \
  [format "core %s um, figures %s" [lmap v [box_list $core] {microns $block $v}] $outline::core]
foreach {unit place} $outline::macros {
  lassign $place x y orientation
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] isBlock] && [string match "$unit\[./\]*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    check outline_$unit 0 "no memory under $unit"
    continue
  }
  set box [$inst getBBox]
  set found [list [$box xMin] [$box yMin] [$inst getOrient]]
  check outline_$unit [expr {$found eq [concat [to_dbu $block [list $x $y]] $orientation]}] \
    [format "at %.3f %.3f %s, figures %.3f %.3f %s" [microns $block [$box xMin]] [microns $block [$box yMin]] \
      [$inst getOrient] $x $y $orientation]
}
foreach {name span} $outline::pins {
  lassign $span edge from to patterns
  lassign [to_dbu $block [list $from $to]] low high
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      # Port patterns name bus bits as in SDC: brackets are literal
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set box [$bterm getBBox]
    switch $edge {
      bottom { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $high}] }
      top { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $low && [$box xMax] <= $high}] }
      left { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      right { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      default { set ok 0 }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  check outline_pins_$name [expr {$count > 0 && ![llength $wrong]}] \
    [format "%d pins on the %s edge within %.2f to %.2f um; outside: %s" $count $edge $from $to \
      [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]]
}

# Die aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
check aspect_ratio [expr {abs($aspect - 3.5) <= 0.035}] [format "%.3f, target 3.5 +- 1%%" $aspect]

# Find the memories by unit
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
check memory_count [expr {[llength $memories] == 7}] "[llength $memories] memories, 7 expected"
proc find_memory {unit} {
  global memories
  foreach inst $memories {
    if {[string match "$unit\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set north {u_softbuf0 u_decision1 u_decision4 u_decision0}
set south {u_softbuf1 u_decision2 u_decision3}
foreach unit [concat $north $south] {
  set memory($unit) [find_memory $unit]
  if {$memory($unit) eq ""} {
    check memory_$unit 0 "no memory under $unit"
    exit 1
  }
}

# Orientation, status and containment
foreach unit [concat $north $south] {
  set inst $memory($unit)
  set expected [expr {$unit in $north ? "R0" : "MX"}]
  check orientation_$unit [expr {[$inst getOrient] eq $expected}] "[$inst getName] is [$inst getOrient], $expected expected"
  set status [$inst getPlacementStatus]
  check fixed_$unit [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
  set box [$inst getBBox]
  check inside_$unit [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "inside the core"
}

# Flush with the core edge
foreach unit {u_softbuf0 u_decision1 u_decision4} {
  set box [$memory($unit) getBBox]
  check north_edge_$unit [expr {[$box yMax] == [$core yMax]}] [format "top edge %.3f um from the core's" [microns $block [expr {[$core yMax] - [$box yMax]}]]]
}
foreach unit $south {
  set box [$memory($unit) getBBox]
  check south_edge_$unit [expr {[$box yMin] == [$core yMin]}] [format "bottom edge %.3f um from the core's" [microns $block [expr {[$box yMin] - [$core yMin]}]]]
}
foreach unit {u_softbuf0 u_softbuf1} {
  set box [$memory($unit) getBBox]
  check west_edge_$unit [expr {[$box xMin] == [$core xMin]}] [format "west edge %.3f um from the core's" [microns $block [expr {[$box xMin] - [$core xMin]}]]]
}

# Row order from west to east
check north_order [expr {[[$memory(u_softbuf0) getBBox] xMax] <= [[$memory(u_decision1) getBBox] xMin] \
  && [[$memory(u_decision1) getBBox] xMax] <= [[$memory(u_decision4) getBBox] xMin]}] "u_softbuf0, u_decision1, u_decision4"
check stack [expr {[[$memory(u_decision0) getBBox] yMax] <= [[$memory(u_decision4) getBBox] yMin]}] "u_decision0 below u_decision4"
check south_order [expr {[[$memory(u_softbuf1) getBBox] xMax] <= [[$memory(u_decision2) getBBox] xMin] \
  && [[$memory(u_decision2) getBBox] xMax] <= [[$memory(u_decision3) getBBox] xMin]}] "u_softbuf1, u_decision2, u_decision3"

# Channels between macros
# Every pair of macros is at least 25 um apart, in x or in y.
set narrowest 1e9
set narrowest_pair ""
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set a [[lindex $memories $i] getBBox]
    set b [[lindex $memories $j] getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
    set gap [microns $block [expr {max($dx, $dy)}]]
    if {$gap < $narrowest} {
      set narrowest $gap
      set narrowest_pair "[[lindex $memories $i] getName] and [[lindex $memories $j] getName]"
    }
  }
}
check channels [expr {$narrowest >= 25.0}] [format "narrowest %.1f um, between %s" $narrowest $narrowest_pair]

# Pin sides
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
}
proc check_pins {label patterns edge low high} {
  global block die
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set wrong {}
  foreach name $names {
    lassign [pin_box $block $name] x_min y_min x_max y_max
    switch $edge {
      south { set ok [expr {$y_min == [$die yMin] && $x_min >= $low && $x_max <= $high}] }
      north { set ok [expr {$y_max == [$die yMax] && $x_min >= $low && $x_max <= $high}] }
      west { set ok [expr {$x_min == [$die xMin] && $y_min >= $low && $y_max <= $high}] }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  check pins_$label [expr {[llength $names] > 0 && ![llength $wrong]}] \
    [format "%d pins on the %s edge from %.1f to %.1f um; outside: %s" [llength $names] $edge \
      [microns $block $low] [microns $block $high] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]]
}
set third [expr {[$die xMin] + [$die dx] / 3}]
check_pins symbol {sym_*} south [[$memory(u_softbuf1) getBBox] xMax] \
  [expr {min([[$memory(u_decision2) getBBox] xMin], $third)}]
check_pins result {res_*} north [[$memory(u_decision4) getBBox] xMax] [$die xMax]
check_pins ring_and_test {ring_* rst_ring_n scan_* test_mode} west \
  [[$memory(u_softbuf1) getBBox] yMax] [[$memory(u_softbuf0) getBBox] yMin]
check_pins core_clock {clk_core rst_core_n} south \
  [[$memory(u_decision2) getBBox] xMax] [[$memory(u_decision3) getBBox] xMin]

# Signal pin layers
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pin_layers [[$box getTechLayer] getName]
    }
  }
}
check signal_pin_layers [expr {[llength [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^Metal[2-5]$}]] == 0}] \
  "signal pins on [dict keys $pin_layers]"

# Supply pins on TopMetal1
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  check block_pins_$net [expr {[dict keys $layers] eq "TopMetal1"}] "[dict size $layers] layers: [dict keys $layers]"
}

# Routing layers of signal wiring
# Placed designs have no signal wires yet; on routed ones every wire segment
# and patch of a signal net lies on Metal2..Metal5. Vias down to the cells'
# Metal1 pins are not segments and are not counted. (The first version ended
# its walk of a wire on opcode 8, which in this release is a patch, not the
# end; on the routed database of routing 1 it never ended.)
set point $odb::dbWireDecoder_POINT
set point_ext $odb::dbWireDecoder_POINT_EXT
set patch $odb::dbWireDecoder_RECT
set wire_end $odb::dbWireDecoder_END_DECODE
set signal_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $wire_end} {
    if {$opcode <= 3} {
      # a new path, junction or short starts from its own first point
      set last {}
    } elseif {$opcode == $point || $opcode == $point_ext} {
      set here [lrange [expr {$opcode == $point ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne {} && $last ne $here} {
        dict incr signal_layers [[$decoder getLayer] getName]
      }
      set last $here
    } elseif {$opcode == $patch} {
      dict incr signal_layers [[$decoder getLayer] getName]
    }
  }
  rename $decoder ""
}
check signal_layers [expr {[llength [lsearch -all -inline -not -regexp [dict keys $signal_layers] {^Metal[2-5]$}]] == 0}] \
  "signal wiring on [expr {[dict size $signal_layers] ? [dict keys $signal_layers] : {no layer yet}}]"

# Grid layers
# TopMetal2 carries nothing, TopMetal1 only the grid.
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict incr grid_layers [[$sbox getTechLayer] getName]
    }
  }
}
check grid_layers [expr {![dict exists $grid_layers TopMetal2] && [dict exists $grid_layers TopMetal1] \
  && [dict exists $grid_layers Metal5] && [dict exists $grid_layers Metal1]}] "grid on [lsort [dict keys $grid_layers]]"
check no_topmetal2 [expr {![dict exists $signal_layers TopMetal2] && ![dict exists $grid_layers TopMetal2]}] "nothing on TopMetal2"

# Reserved Metal5 band over the south row
# 75 tracks over the middle of each macro carry no stripe and are blocked
# for signal routing.
set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitchY]
if {$pitch <= 0} {
  set pitch [$metal5 getPitch]
}
set band_half [expr {75 * $pitch / 2}]
foreach unit $south {
  set box [$memory($unit) getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set low [expr {$middle - $band_half}]
  set high [expr {$middle + $band_half}]
  set stripes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5} continue
        if {[$sbox yMax] > $low && [$sbox yMin] < $high && [$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax]} {
          incr stripes
        }
      }
    }
  }
  check band_free_$unit [expr {$stripes == 0}] [format "%d Metal5 grid shapes in y %.2f to %.2f" $stripes [microns $block $low] [microns $block $high]]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set obox [$obstruction getBBox]
    if {[$obox getTechLayer] eq $metal5 && [$obox xMin] <= [$box xMin] && [$obox xMax] >= [$box xMax] \
      && [$obox yMin] <= $low && [$obox yMax] >= $high} {
      set covered 1
    }
  }
  check band_blocked_$unit $covered "Metal5 routing blockage over the band"
}

# Scan chains
# Each chain is walked from its scan_in port to a scan_out port, through any
# buffer or delay cell that the flow put between two flops.
set block [open_block $chains_file]
proc clock_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
proc pass_through {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z_]+)$} [[$inst getMaster] getName]]
}
# Find the next scan input, or the scan_out port, behind a net
proc next_stage {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[pass_through $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  set last ""
  set fault ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      set fault "[llength $stages] next stages after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set last [$object getName]
    dict incr clocks [clock_source [$object findITerm CLK]]
    set net [[$object findITerm Q] getNet]
  }
  incr chained $length
  set expected_clock [expr {$chain == 0 ? "ring_clk" : "clk_core"}]
  check chain_${chain}_ends [expr {$fault eq "" && $end eq "scan_out\[$chain\]"}] \
    "$length flops, ends at [expr {$end eq "" ? $fault : $end}]"
  check chain_${chain}_clock [expr {[dict keys $clocks] eq $expected_clock}] "clocks [dict keys $clocks]"
  check chain_${chain}_last [expr {![regexp {(^|\.)(u_rst_[a-z]+|u_[a-z]+_reset_to_[a-z]+|u_[a-z]+_sync)\.stage1_reg$} $last]}] \
    "last flop $last is no synchronizer first stage"
  if {$chain > 0} {
    lappend core_lengths $length
  }
}
set core_lengths [lsort -integer $core_lengths]
check chain_balance [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] "clk_core chains of $core_lengths flops"
check chain_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
