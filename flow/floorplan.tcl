# Floorplan
source flow/settings.tcl
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove synthesis buffers
# No clock tree exists yet, so removing every buffer is intended here.
remove_buffers

# Give every tied pin its own tie cell
# Synthesis leaves one tie cell a module, and the resizer never buffers a tie
# net, so the reset pins of flops without a reset would see one net of
# thousands of loads.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Take the outline from its figures
# flow/outline.tcl holds the die, core, memory places and pin
# spans. The instance area only sets the utilization, which the floorplan
# check holds to 47% +- 3.
source flow/outline.tcl
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign $outline::die die_x0 die_y0 die_x1 die_y1
lassign $outline::core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: instance area %.0f um2, core %.2f x %.2f um (%.1f%% utilization), die %.2f x %.2f um, aspect %.3f" \
  $instance_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100.0 * $instance_area / $core_area}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
initialize_floorplan -site CoreSite -die_area $outline::die -core_area $outline::core

# Make routing tracks on the cells' grid
# The platform's tracks miss the cell pins; 0.48 um across and 0.42 um up fit them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Read the core outline
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]

# Find the memories by unit
foreach unit {u_softbuf0 u_softbuf1 u_decision0 u_decision1 u_decision2 u_decision3 u_decision4} {
  set memory($unit) [unit_macro $unit]
  set width($unit) [expr {[[$memory($unit) getMaster] getWidth] / double($dbu)}]
  set height($unit) [expr {[[$memory($unit) getMaster] getHeight] / double($dbu)}]
}
if {[llength [macro_instances]] != 7} {
  error "floorplan: expected 7 memories, found [llength [macro_instances]]"
}

# Place the memories at their figures and lock them
# The north row faces its pins south (R0), the south row north (MX), and
# u_decision4 stands behind u_decision0 with a 60 um channel between them.
foreach {unit place} $outline::macros {
  lassign $place x y orientation
  place_macro -macro_name [$memory($unit) getName] -location [list $x $y] -orientation $orientation -exact
  $memory($unit) setPlacementStatus LOCKED
  puts [format "floorplan: %-28s %s at %.3f %.3f" [$memory($unit) getName] $orientation $x $y]
}
set minimum_channel 25.0

# Check the channels between neighbours
proc channel_width {west east} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
}
set channels [list \
  [list $memory(u_softbuf0) $memory(u_decision1)] \
  [list $memory(u_decision1) $memory(u_decision4)] \
  [list $memory(u_softbuf1) $memory(u_decision2)] \
  [list $memory(u_decision2) $memory(u_decision3)]]
foreach pair $channels {
  set gap [channel_width {*}$pair]
  puts [format "floorplan: channel %s to %s: %.1f um" [[lindex $pair 0] getName] [[lindex $pair 1] getName] $gap]
  if {$gap < $minimum_channel} {
    error "floorplan: channel narrower than $minimum_channel um"
  }
}

# Keep cells off the macro edges
# A hard halo keeps rows clear of each macro's pins; cut_rows then
# removes the rows under the macros and their halos.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the channels between row neighbours for global placement
# Soft blockages keep the placer from packing the channel mouths, while
# legalization and repair can still use the rows there.
foreach pair $channels {
  set west [[lindex $pair 0] getBBox]
  set east [[lindex $pair 1] getBBox]
  set low [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
  set high [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
  create_blockage -soft -region [list [expr {[$west xMax] / double($dbu)}] $low [expr {[$east xMin] / double($dbu)}] $high]
}

# Limit the cell density in the channel of the stack
# The 60 um channel between u_decision4 and u_decision0 has about 40 um of
# rows, and every route of u_decision4's pins leaves through it. The
# placement of the release 1.0 run filled 75% of its rows, mostly with the
# list unit (its CRC, payload and slot registers and the read selects), and
# their nets, about 100 to 165 across any vertical cut, overflowed the
# horizontal layers there at the global routing and antenna stages (x 2,138
# to 2,620 um, y 799 to 850 um). A partial blockage lets global placement
# fill at most half of the channel's sites, so that u_decision4's own
# registers and selects stay and the rest of the list unit goes to the band
# below u_decision0 and the north-east corner. The read registers beside
# its pins are placed after global placement and do not count.
set stack_box [list [expr {[[$memory(u_decision4) getBBox] xMin] / double($dbu)}] \
  [expr {[[$memory(u_decision0) getBBox] yMax] / double($dbu)}] \
  [expr {[[$memory(u_decision4) getBBox] xMax] / double($dbu)}] \
  [expr {[[$memory(u_decision4) getBBox] yMin] / double($dbu)}]]
set stack_density 50
create_blockage -region $stack_box -max_density $stack_density
puts [format "floorplan: stack channel %s at most %d%% for global placement" [lmap value $stack_box {format %.2f $value}] $stack_density]

# Reserve a Metal5 band over the middle of each south-row macro
# The east-edge revision runs the symbol stream over u_decision2 and
# u_decision3 here, so neither the grid nor base routing may use it.
set band_height [expr {75 * 0.42}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach unit {u_softbuf1 u_decision2 u_decision3} {
  set box [$memory($unit) getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {round($band_height * $dbu / 2)}]
  odb::dbObstruction_create $block $metal5 [$box xMin] [expr {$middle - $half}] [$box xMax] [expr {$middle + $half}]
  puts [format "floorplan: Metal5 band over %s from y %.2f to %.2f" [$memory($unit) getName] \
    [expr {($middle - $half) / double($dbu)}] [expr {($middle + $half) / double($dbu)}]]
}

# Fence the ACS array and its loop in the middle of the band
# The plan's outline is 1,000 by 560 um, about three times the array's cell
# area, so that repair and the tree's buffers fit beside it. A fence of twice
# the cell area placed the recursion 3.4 ns slower. It stops short of the
# u_decision0 stack.
# The recursion's loop is the array, the metric and tag registers
# (u_viterbi.end_state*), the staging registers of the shared store and the
# units' predecessor selects. With only the array fenced, placement 7 put
# 2,828 of the 3,136 cells named after the metric and tag registers east of
# the fence, so the 1,280 register outputs and the units' results crossed its
# east edge, and a global route probe of that placement overflowed the
# horizontal layers between x 1,600 and 2,200 um over the whole height of the
# core (608, on Metal3 and Metal5). The whole loop is
# fenced now, and the fence grows north and south until the members fill at
# most half of it.
# The decision write registers, which take every unit's decision and metric
# difference each step, join the fence too. Left outside it, the first
# placement of release 1.1's outline put them up to 1.8 mm east of their units,
# toward the decision memories, and 38 of them missed setup by up to 1.44 ns
# at placement; from inside the fence their next stage is a register-to-register
# path to the list unit's write registers beside the memories.
set acs_patterns {u_viterbi[./]*acs* u_viterbi.g_unit* u_viterbi.g_store_shared* u_viterbi.end_state* u_viterbi.unit_metric* u_viterbi.decision_write_* u_viterbi.g_write_shared*}
set acs_members {}
foreach pattern $acs_patterns {
  lappend acs_members {*}[unit_instances $pattern]
}
set acs_members [lsort -unique $acs_members]
if {![llength $acs_members]} {
  error "floorplan: no instance matches $acs_patterns"
}
set band_low [expr {[[$memory(u_decision2) getBBox] yMax] / double($dbu) + $halo}]
set band_high [expr {[[$memory(u_decision1) getBBox] yMin] / double($dbu) - $halo}]
set acs_area 0.0
foreach inst $acs_members {
  set master [$inst getMaster]
  set acs_area [expr {$acs_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set acs_width 1000.0
set acs_height [expr {min($band_high - $band_low, max(560.0, 2.0 * $acs_area / $acs_width))}]
set acs_middle [expr {([[$memory(u_decision1) getBBox] xMin] + [[$memory(u_decision1) getBBox] xMax] \
  + [[$memory(u_decision2) getBBox] xMin] + [[$memory(u_decision2) getBBox] xMax]) / 4.0 / $dbu}]
set acs_right [expr {min($acs_middle + $acs_width / 2, [[$memory(u_decision0) getBBox] xMin] / double($dbu) - $halo)}]
set acs_box [list [expr {$acs_right - $acs_width}] [expr {($band_low + $band_high - $acs_height) / 2}] \
  $acs_right [expr {($band_low + $band_high + $acs_height) / 2}]]
set region [odb::dbRegion_create $block acs_array]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $acs_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region acs_array]
foreach inst $acs_members {
  $group addInst $inst
}
puts [format "floorplan: ACS fence %s with %d instances of %.0f um2" [lmap value $acs_box {format %.1f $value}] [llength $acs_members] $acs_area]

# Place the pins
# Buses keep their bit order. Pins of the south and north edges go on Metal4,
# those of the west edge on Metal3.
proc edge_span {edge from to names} {
  set pins [get_ports $names]
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names $pins -group -order
  puts [format "floorplan: %d pins on %s edge from %.1f to %.1f" [llength $pins] $edge $from $to]
}
foreach {name span} $outline::pins {
  lassign $span edge from to ports
  edge_span $edge $from $to $ports
}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# Write the database
write_db $build/floorplan/floorplan.odb
puts "floorplan: wrote $build/floorplan/floorplan.odb"
