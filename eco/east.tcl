# East-pin revision on the routed database
source flow/settings.tcl
set stage $::env(ECO_BUILD)/east
read_corners
read_db $stage/base.odb
source flow/layer_rc.tcl
puts "east: loaded $stage/base.odb"
read_constraints func_east 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source flow/extract.tcl
source flow/antenna_buffers.tcl
set antenna_buffers 0
rename_cells_apart_from_nets

# Each cell's master, place and placement status
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# Each signal net's pins, with their cells' masters and places and the ports' shapes
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend terms [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Remove the wires of every net whose pins changed since the given signatures
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set after [net_signatures]
  set changed 0
  set destroyed 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "east: $changed nets changed their pins; wires of $destroyed of them removed for routing"
  return $after
}

# Nets whose wires this router release misreads
# As in the eco stage of the base flow: the detailed router reads a turn into
# a point with a wire extension as a diagonal segment and stops with
# DRT-1010. The base database is written before extraction and has none, but
# they are searched for and removed all the same.
proc turn_extension_nets {} {
  set point $odb::dbWireDecoder_POINT
  set point_ext $odb::dbWireDecoder_POINT_EXT
  set end $odb::dbWireDecoder_END_DECODE
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    while {[set op [$decoder next]] != $end} {
      if {$op <= 3} {
        # PATH, JUNCTION, SHORT and VWIRE start a new path
        set points {}
      } elseif {$op == $point} {
        lappend points [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $point_ext} {
        set next [lrange [$decoder getPoint_ext] 0 1]
        if {[llength $points] >= 2} {
          lassign [lindex $points end-1] x0 y0
          lassign [lindex $points end] x1 y1
          lassign $next x2 y2
          if {($x0 == $x1) != ($x1 == $x2)} {
            lappend found $net
            break
          }
        }
        lappend points $next
      }
    }
    rename $decoder ""
  }
  return $found
}

# Remove the wires that the router must lay again
# The same three sets as in the base flow's eco stage: the nets of every cell
# within 2 um of a new or moved cell in its row or the rows next to it
# (DRT-1231, a pin without an access point, on a kept neighbour), the nets
# that the router would misread (DRT-1010), and every net with a non-default
# rule, which loses a segment when the router reads it back and writes it
# again. The clock tree's nets are such nets: their wires are laid again on
# their kept guides, while their cells stay as they are.
proc prepare_reroute {cells_before} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set rows [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
    set name [$inst getName]
    if {![dict exists $cells_before $name] || \
        [lrange [dict get $cells_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [$box yMax]] {
      if {![dict exists $rows $y]} {
        continue
      }
      foreach other [dict get $rows $y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  set neighbours 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr neighbours
    }
  }
  set misread 0
  foreach net [turn_extension_nets] {
    odb::dbWire_destroy [$net getWire]
    incr misread
  }
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rule_nets
    }
  }
  puts "east: [llength $changed] cells new or moved; wires removed from $neighbours nets at them, $misread nets that the router would misread and $rule_nets nets with a non-default rule"
}

# Record the start
set cells_before [cell_snapshot]
set nets_before [net_signatures]

# Find the south row and its channels by query
# Rows end 10 um short of each macro (the floorplan's halo), so each window is
# the span of rows between two macros, below the top of the south row.
set west_macro [unit_macro u_decision2]
set east_macro [unit_macro u_decision3]
set softbuf [unit_macro u_softbuf1]
set row_top [[$east_macro getBBox] yMax]
proc window_rows {x_low x_high y_high} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMax] <= $y_high} {
      lappend found $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set corner_rows [window_rows [[$east_macro getBBox] xMax] [$core xMax] $row_top]
set channel_rows [window_rows [[$west_macro getBBox] xMax] [[$east_macro getBBox] xMin] $row_top]
set pins_rows [window_rows [[$softbuf getBBox] xMax] [[$west_macro getBBox] xMin] $row_top]
foreach label {corner channel pins} {
  set rows [set ${label}_rows]
  if {![llength $rows]} {
    error "east: no rows in the $label window"
  }
  set box [[lindex $rows 0] getBBox]
  puts [format "east: %s window has %d rows from x %.2f to %.2f um" $label [llength $rows] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# Open the reserved Metal5 band over u_decision2 and u_decision3
# The floorplan kept base routing out of the band with a Metal5 obstruction
# over each south-row macro. The stream crosses the two decision macros, so
# their obstructions go; the one over u_softbuf1 stays. This comes before the
# incremental global route starts, so that the router sees the free tracks.
set metal5 [$tech findLayer Metal5]
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} {
    continue
  }
  foreach macro [list $west_macro $east_macro] {
    set macro_box [$macro getBBox]
    if {[$box xMin] == [$macro_box xMin] && [$box xMax] == [$macro_box xMax] && \
        [$box yMin] > [$macro_box yMin] && [$box yMax] < [$macro_box yMax]} {
      puts [format "east: Metal5 band over %s opened, y %.2f to %.2f um" [$macro getName] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      set band([$macro getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
      incr opened
      break
    }
  }
}
if {$opened != 2} {
  error "east: found $opened reserved Metal5 bands over u_decision2 and u_decision3, 2 expected"
}

# Start the incremental global route
global_route -start_incremental

# List the stream ports in pin order
# Read from north to south, the east edge keeps the base order along the
# south edge from west to east, so that the bundle reaches its old pins
# without crossing itself.
set stream_ports [list sym_valid]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend stream_ports "sym_iq\[$bit\]"
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend stream_ports "sym_side\[$bit\]"
}
lappend stream_ports sym_ready
foreach name $stream_ports {
  if {[$block findBTerm $name] eq "NULL"} {
    error "east: no port $name"
  }
}

# Place the pins on the east edge
# Metal3 carries the pins of the horizontal edges, as in the base floorplan,
# three tracks apart and centred on the middle of the south row.
set metal3 [$tech findLayer Metal3]
lassign [[$block findTrackGrid $metal3] getGridPatternY 0] track_origin track_count track_step
set pin_pitch [expr {3 * $track_step}]
set row_middle [expr {([[$east_macro getBBox] yMin] + $row_top) / 2}]
set middle_track [expr {$track_origin + round(double($row_middle - $track_origin) / $track_step) * $track_step}]
set pin_count [llength $stream_ports]
set pin_x [expr {[$die xMax] / double($dbu)}]
set pin_order {}
for {set k 0} {$k < $pin_count} {incr k} {
  set name [lindex $stream_ports end-$k]
  set y [expr {$middle_track + ($k - $pin_count / 2) * $pin_pitch}]
  if {$y <= [[$east_macro getBBox] yMin] || $y >= $row_top} {
    error "east: pin $name at y [expr {$y / double($dbu)}] um leaves the south row"
  }
  place_pin -pin_name $name -layer Metal3 -location [list $pin_x [expr {$y / double($dbu)}]] \
    -pin_size {0.72 0.2} -force_to_die_boundary -placed_status
  dict set pin_y $name $y
  lappend pin_order [list $name $y]
}
set file [open $stage/pin_order.rpt w]
puts $file "# East-edge pins of the symbol stream, from north to south (pin, layer, x and y of the centre in um)"
foreach entry [lreverse $pin_order] {
  lassign $entry name y
  set box [[$block findBTerm $name] getBBox]
  puts $file [format "%-14s Metal3 %9.3f %8.3f" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $file
puts "east: placed $pin_count stream pins on the east edge, from y [format %.2f [expr {[lindex $pin_order 0 1] / double($dbu)}]] to [format %.2f [expr {[lindex $pin_order end 1] / double($dbu)}]] um; order in $stage/pin_order.rpt"

# Insert one repeater on a stream net
# On an input the repeater takes over the net's loads, and on sym_ready its
# driver, so that the port keeps its own net. The new net is named after the
# repeater, with _out behind an input's repeater and _in ahead of an output's.
proc insert_repeater {net name master row x side} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "east: could not create $name"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set moved {}
  foreach iterm [$net getITerms] {
    if {($side eq "input" && [$iterm isInputSignal]) || ($side eq "output" && [$iterm isOutputSignal])} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    error "east: net [$net getName] has no [expr {$side eq "input" ? "load" : "driver"}] to move"
  }
  if {$side eq "input"} {
    set new [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new
  } else {
    set new [odb::dbNet_create $block ${name}_in]
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $new
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new
  }
  return $new
}

# Give each pin's repeaters places in the windows
# Three pins share a row's height, so each row of a window takes three
# repeaters side by side, in the row at its pin's height. In the corner they
# stand at the end of u_decision3, in the channel at its middle, and
# sym_ready's first one stands beside the old pins above their port cells.
set repeater sg13g2_buf_8
set repeater_width [[[ord::get_db] findMaster $repeater] getWidth]
set site [[lindex $corner_rows 0] getSite]
set site_width [$site getWidth]
set slot [expr {($repeater_width / $site_width + 2) * $site_width}]
proc row_at {rows y} {
  set best [lindex $rows 0]
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin]} {
      set best $row
    }
  }
  return $best
}
proc snap {x origin step} {
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}
set corner_box [[lindex $corner_rows 0] getBBox]
set corner_x [expr {[$corner_box xMin] + $site_width}]
set channel_box [[lindex $channel_rows 0] getBBox]
set channel_x [snap [expr {([$channel_box xMin] + [$channel_box xMax]) / 2 - 3 * $slot / 2}] [$channel_box xMin] $site_width]
set pins_box [[lindex $pins_rows 0] getBBox]
set pins_x [expr {[$pins_box xMax] - $slot}]
set row_slots [dict create]
proc next_slot {window row} {
  global row_slots
  set key "$window [$row getName]"
  set index [expr {[dict exists $row_slots $key] ? [dict get $row_slots $key] : 0}]
  dict set row_slots $key [expr {$index + 1}]
  return $index
}

# Build the repeater chains
set new_cells {}
set net_rank [dict create]
foreach name $stream_ports {
  set label [string map {[ _ ] {}} $name]
  set y [dict get $pin_y $name]
  set rank [lsearch -exact [lreverse $stream_ports] $name]
  set net [[$block findBTerm $name] getNet]
  # Inputs that the design never reads (sym_side[11:10]) only move
  if {![llength [$net getITerms]]} {
    puts "east: $name has no load and gets no repeater"
    continue
  }
  set corner_row [row_at $corner_rows $y]
  set channel_row [row_at $channel_rows $y]
  set corner_place [list $corner_row [expr {$corner_x + [next_slot corner $corner_row] * $slot}]]
  set channel_place [list $channel_row [expr {$channel_x + [next_slot channel $channel_row] * $slot}]]
  if {[[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
    # The output's chain grows from the pin back to its driver
    set net [insert_repeater $net east_corner_$label $repeater {*}$corner_place output]
    dict set net_rank [$net getName] $rank
    set net [insert_repeater $net east_channel_$label $repeater {*}$channel_place output]
    dict set net_rank [$net getName] $rank
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
      }
    }
    set pins_row [row_at $pins_rows [expr {2 * [$driver_box yMax] - [$driver_box yMin]}]]
    set net [insert_repeater $net east_pins_$label $repeater $pins_row $pins_x output]
    lappend new_cells east_corner_$label east_channel_$label east_pins_$label
  } else {
    set net [insert_repeater $net east_corner_$label $repeater {*}$corner_place input]
    dict set net_rank [$net getName] $rank
    set net [insert_repeater $net east_channel_$label $repeater {*}$channel_place input]
    dict set net_rank [$net getName] $rank
    lappend new_cells east_corner_$label east_channel_$label
  }
}
puts "east: [llength $new_cells] repeaters ($repeater) inserted on [llength $stream_ports] stream nets"

# Clear fill around the repeaters' sites
# Fill cells come out where a repeater overlaps them and within 20 um of it in
# its row and the rows next to it, so that a repeater whose planned site holds
# a logic cell finds a free site nearby; new fill goes into the gaps after
# routing. On routing 3, with fill cleared only under the repeaters,
# east_channel_sym_side_9 found no site (DPL-0036).
proc clear_fill_around {names} {
  set block [ord::get_db_block]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set new_boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend new_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $height}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $height}]]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach new_box $new_boxes {
      lassign $new_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr cleared
        break
      }
    }
  }
  return $cleared
}
set cleared [clear_fill_around $new_cells]
puts "east: $cleared fill cells removed from the repeaters' sites"

# Legalize only the repeaters
# Every cell of the base database is locked, so only the new cells can move.
set planned [dict create]
foreach name $new_cells {
  dict set planned $name [[$block findInst $name] getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "east: [llength $locked] base cells locked, [llength $new_cells] repeaters free"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $cells_before [$inst getName]] 2]
}
set displaced 0
dict for {name place} $planned {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr displaced
    puts "east: legalization moved $name from $place to [[$block findInst $name] getLocation]"
  }
}
puts "east: $displaced repeaters moved by legalization"
global_connect

# Route the changed nets globally
destroy_changed_wires $nets_before
route_globally east "of the changed nets" $stage/congestion.rpt -end_incremental

# Guide the stream across the south row through the band
# The global router of this release gives Metal5 over these macros no
# capacity, although their LEF blocks only Metal1 to Metal4: a probe net
# from the channel to the corner went 280 um north round u_decision3, and
# with that way blocked it went round through the logic band, never over the
# macro. A first trial of this stage sent every stream net under the macros
# instead, through the die's margin below the core. So each stream net that
# crosses u_decision2 or u_decision3 gets its guides here, gcell by gcell: up
# from its driver to Metal4, along its window on Metal4 to a row of the band,
# across the macro on Metal5, and down to its load the same way. The nets
# keep their pin order across the band's rows.
set gcell_grid [$block getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {[lindex $grid_y 1] - [lindex $grid_y 0] != $tile || \
    [lindex $grid_x end] - [lindex $grid_x 0] != $tile * ([llength $grid_x] - 1) || \
    [lindex $grid_y end] - [lindex $grid_y 0] != $tile * ([llength $grid_y] - 1)} {
  error "east: the gcell grid is not uniform"
}
lassign $band([$east_macro getName]) band_x0 band_y0 band_x1 band_y1
set band_rows {}
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  set y [lindex $grid_y $row]
  if {$y >= $band_y0 && $y + $tile <= $band_y1} {
    lappend band_rows $row
  }
}
puts "east: the band holds gcell rows $band_rows"

proc add_guide {net layer via col0 row0 col1 row1 {term 0}} {
  global tech tile grid_x grid_y
  set box [odb::Rect]
  $box init [expr {[lindex $grid_x 0] + min($col0, $col1) * $tile}] [expr {[lindex $grid_y 0] + min($row0, $row1) * $tile}] \
    [expr {[lindex $grid_x 0] + (max($col0, $col1) + 1) * $tile}] [expr {[lindex $grid_y 0] + (max($row0, $row1) + 1) * $tile}]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Guides from a cell's pin up to Metal5 in a band row
proc pin_stack {net col row band_row} {
  add_guide $net Metal1 Metal2 $col $row $col $row 1
  add_guide $net Metal2 Metal3 $col $row $col $row
  add_guide $net Metal3 Metal4 $col $row $col $row
  add_guide $net Metal4 Metal4 $col $row $col $band_row
  add_guide $net Metal4 Metal5 $col $band_row $col $band_row
}

proc cell_tile {inst} {
  global tile grid_x grid_y
  set box [$inst getBBox]
  return [list [expr {(([$box xMin] + [$box xMax]) / 2 - [lindex $grid_x 0]) / $tile}] \
    [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $grid_y 0]) / $tile}]]
}

set guided 0
dict for {name rank} $net_rank {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $loads] != 1} {
    error "east: $name has no driver or [llength $loads] loads, 1 expected"
  }
  set load [lindex $loads 0]
  set x_driver [[$driver getBBox] xMin]
  set x_load [[$load getBBox] xMin]
  set crossed {}
  foreach macro [list $west_macro $east_macro] {
    set macro_box [$macro getBBox]
    if {min($x_driver, $x_load) < [$macro_box xMin] && max($x_driver, $x_load) > [$macro_box xMax]} {
      lappend crossed $macro
    }
  }
  if {[llength $crossed] != 1} {
    error "east: $name crosses [llength $crossed] south-row macros, 1 expected"
  }
  set band_row [lindex $band_rows [expr {$rank * [llength $band_rows] / $pin_count}]]
  lassign [cell_tile $driver] driver_col driver_row
  lassign [cell_tile $load] load_col load_row
  $net clearGuides
  pin_stack $net $driver_col $driver_row $band_row
  add_guide $net Metal5 Metal5 $driver_col $band_row $load_col $band_row
  pin_stack $net $load_col $load_row $band_row
  incr guided
}
puts "east: $guided stream nets guided through the band"

# Walk the wire or the guides of a stream net over the south-row macros
# Sums, for the spans over u_decision2 and u_decision3, the length on Metal5
# inside the band and the length elsewhere.
proc band_lengths {segments} {
  global band metal5
  set inside 0
  set outside 0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    foreach {macro box} [array get band] {
      lassign $box bx0 by0 bx1 by1
      set low [expr {max(min($x0, $x1), $bx0)}]
      set high [expr {min(max($x0, $x1), $bx1)}]
      if {$high <= $low} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      if {$layer eq $metal5 && $y >= $by0 && $y <= $by1} {
        incr inside [expr {$high - $low}]
      } else {
        incr outside [expr {$high - $low}]
      }
    }
  }
  return [list $inside $outside]
}
proc guide_segments {net} {
  set segments {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend segments [list [$guide getLayer] [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $segments
}
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set last {}
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        lappend segments [list [$decoder getLayer] {*}$last {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set last {}
    }
  }
  rename $decoder ""
  return $segments
}
proc report_band {label walk} {
  global block dbu new_cells
  set nets {}
  foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set in_band 0
  set total_inside 0
  set total_outside 0
  set crossing 0
  dict for {name net} $nets {
    lassign [band_lengths [$walk $net]] inside outside
    if {$inside + $outside == 0} {
      continue
    }
    incr crossing
    incr total_inside $inside
    incr total_outside $outside
    if {$outside == 0} {
      incr in_band
    } else {
      puts [format "east: %s: %s runs %.1f um over the macros outside the band" $label $name [expr {$outside / double($dbu)}]]
    }
  }
  puts [format "east: %s: %d of %d stream nets that cross u_decision2 or u_decision3 stay on Metal5 in the band there; %.0f um in the band, %.0f um elsewhere over the macros" \
    $label $in_band $crossing [expr {$total_inside / double($dbu)}] [expr {$total_outside / double($dbu)}]]
}
report_band "global route" guide_segments
write_db $stage/east_placed.odb

# Route the changed nets in detail, and repair antennas on the new routes
# Antenna repair waits for the first detailed route, because the global
# routes of the guided nets are not the routes that the detailed router
# follows. A later round routes again only around the buffers that its repair
# added.
set cells_round $cells_before
for {set round 1} {1} {incr round} {
  prepare_reroute $cells_round
  detailed_route -droute_end_iter 20 -output_drc $stage/route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $stage/antennas_$round.rpt]
  puts "east: routing round $round leaves $violations antenna violations"
  if {$violations == 0 || $round == 3} {
    break
  }
  set signatures [net_signatures]
  set cells_round [cell_snapshot]

  # Clear fill around the gates of the violating nets, and buffer them
  # The clean run of 2026-12-25 came here with two violations of the base
  # database, and the diode that repair_antennas put beside a gate in the
  # ACS region found no free site among the locked cells and the fill
  # (DPL-0036); with the fill cleared it still found none, since a diode
  # joins no group and must leave the region. A buffer beside the gate joins
  # the region's group (flow/antenna_buffers.tcl).
  set gates {}
  set report [open $stage/antennas_$round.rpt]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> gate]} {
      if {[$block findInst $gate] eq "NULL"} {
        set gate [string map {\\ {}} $gate]
      }
      if {[$block findInst $gate] eq "NULL"} {
        error "east: the antenna report names $gate, which the database does not hold"
      }
      lappend gates $gate
    }
  }
  puts "east: [clear_fill_around [lsort -unique $gates]] fill cells removed around [llength [lsort -unique $gates]] gates of violating nets"
  buffer_antenna_gates $stage/antennas_$round.rpt
  destroy_changed_wires $signatures
}
report_band "detailed route" wire_segments

# Fill, supplies and legality
filler_placement -prefix EAST_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -quiet -variable legality {check_placement -verbose}
if {[regexp {\[ERROR} $legality]} {
  puts $legality
  error "east: check_placement finds illegal cells"
}

# Count what changed against the base
# Fill cells are counted apart: the repeaters replaced some, and new fill
# closed the gaps around them.
set cells_after [cell_snapshot]
foreach kind {cells fill} {
  foreach change {added resized moved removed} {
    set count($kind,$change) 0
  }
}
proc kind {master} {
  return [expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER" ? "fill" : "cells"}]
}
dict for {name entry} $cells_after {
  set kind [kind [lindex $entry 0]]
  if {![dict exists $cells_before $name]} {
    incr count($kind,added)
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    incr count($kind,resized)
  } elseif {[lindex [dict get $cells_before $name] 1] ne [lindex $entry 1]} {
    incr count($kind,moved)
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr count([kind [lindex $entry 0]],removed)
  }
}
foreach kind {cells fill} {
  puts "east: against the base, $count($kind,added) $kind added, $count($kind,resized) resized, $count($kind,moved) moved and $count($kind,removed) removed"
}

write_db $stage/east.odb
puts "east: wrote $stage/east.odb"
