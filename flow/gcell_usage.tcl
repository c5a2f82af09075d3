# Horizontal gcell usage in the channel of the stack, from a database's guides
# Usage: GCELL_DB=path openroad -no_init -exit flow/gcell_usage.tcl
#
# The global router's own usage map is not available without a display in
# this OpenROAD release (GUI-0072), so this counts, from the guides that the
# global route left in the database, how many nets use each horizontal gcell
# edge: a net uses the edge between two neighbouring gcells of a row when one
# of its guides on a horizontal layer (Metal3, Metal5) covers both. The
# router's capacity of such an edge, as its congestion reports give it, is 26
# tracks (about 11 on Metal3 and 15 on Metal5 after the layer adjustments) and
# 20 where a Metal5 stripe takes some. The figure counts guides, which the
# router widens around pins, so it is an estimate of the router's usage, not
# its own number.

read_db $::env(GCELL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The region: the channel between u_decision4 and u_decision0
proc memory_box {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit\[./\]*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "gcell_usage: no memory under $unit"
}
set upper [memory_box u_decision4]
set lower [memory_box u_decision0]
set region_x0 [$upper xMin]
set region_x1 [$upper xMax]
set region_y0 [$lower yMax]
set region_y1 [$upper yMin]

# Cells in the channel's rows, fill and diodes aside
set cell_area 0.0
set cell_count 0
set list_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} continue
  lassign [$inst getLocation] x y
  if {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match u_list.* [$inst getName]] && ![string match u_list.g_delta* [$inst getName]]} {
      set list_area [expr {$list_area + $area}]
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([$box xMin], $region_x0)}]
  set x1 [expr {min([$box xMax], $region_x1)}]
  if {[$box yMin] >= $region_y0 && [$box yMax] <= $region_y1 && $x1 > $x0} {
    set row_area [expr {$row_area + double($x1 - $x0) * [$box dy] / ($dbu * $dbu)}]
  }
}
puts [format "gcell_usage: %s: %d cells of %.0f um2 in %.0f um2 of the channel's rows (%.0f%%), %.0f um2 of them list-unit cells other than its read selects" \
  [file tail $::env(GCELL_DB)] $cell_count $cell_area $row_area [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}] $list_area]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "gcell_usage: [set ::env(GCELL_DB)] has no gcell grid (no global route)"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
proc index_of {lines value} {
  set found -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set found $i
    }
  }
  return $found
}
set col0 [index_of $xs $region_x0]
set col1 [index_of $xs [expr {$region_x1 - 1}]]
set row0 [index_of $ys $region_y0]
set row1 [index_of $ys [expr {$region_y1 - 1}]]

# Count the nets on each horizontal edge (col, col + 1) of each row
array set usage {}
set guides 0
foreach net [$block getNets] {
  set edges {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal3 Metal5}} continue
    set box [$guide getBox]
    if {[$box yMax] <= [lindex $ys $row0] || [$box yMin] >= $region_y1 || [$box xMax] <= $region_x0 || [$box xMin] >= $region_x1} continue
    incr guides
    set c0 [index_of $xs [$box xMin]]
    set c1 [index_of $xs [expr {[$box xMax] - 1}]]
    set r0 [index_of $ys [$box yMin]]
    set r1 [index_of $ys [expr {[$box yMax] - 1}]]
    for {set r [expr {max($r0, $row0)}]} {$r <= min($r1, $row1)} {incr r} {
      for {set c [expr {max($c0, $col0)}]} {$c < min($c1, $col1)} {incr c} {
        dict set edges "$r,$c" 1
      }
    }
  }
  foreach key [dict keys $edges] {
    incr usage($key)
  }
}
set worst 0
set worst_at ""
set histogram [dict create]
foreach key [array names usage] {
  if {$usage($key) > $worst} {
    set worst $usage($key)
    set worst_at $key
  }
  dict incr histogram [expr {$usage($key) / 5 * 5}]
}
lassign [split $worst_at ,] r c
puts [format "gcell_usage: %s: %d horizontal guides in the channel x %.2f-%.2f y %.2f-%.2f um; gcell rows %d, columns %d" \
  [file tail $::env(GCELL_DB)] $guides [expr {$region_x0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] \
  [expr {$region_y0 / double($dbu)}] [expr {$region_y1 / double($dbu)}] [expr {$row1 - $row0 + 1}] [expr {$col1 - $col0 + 1}]]
if {$worst_at ne ""} {
  puts [format "gcell_usage: worst horizontal edge usage %d nets, at the gcell at x %.1f y %.1f um" $worst \
    [expr {[lindex $xs $c] / double($dbu)}] [expr {[lindex $ys $r] / double($dbu)}]]
}
set counts {}
foreach bin [lsort -integer [dict keys $histogram]] {
  lappend counts "$bin-[expr {$bin + 4}]: [dict get $histogram $bin]"
}
puts "gcell_usage: edges by usage: [join $counts {, }]"

# Write every edge's usage for a map, if asked
if {[info exists ::env(GCELL_CSV)]} {
  set handle [open $::env(GCELL_CSV) w]
  puts $handle "row,column,x_um,y_um,nets"
  for {set r $row0} {$r <= $row1} {incr r} {
    for {set c $col0} {$c < $col1} {incr c} {
      set nets [expr {[info exists usage($r,$c)] ? $usage($r,$c) : 0}]
      puts $handle [format "%d,%d,%.2f,%.2f,%d" [expr {$r - $row0}] [expr {$c - $col0}] \
        [expr {[lindex $xs [expr {$c + 1}]] / double($dbu)}] [expr {[lindex $ys $r] / double($dbu)}] $nets]
    }
  }
  close $handle
  puts "gcell_usage: wrote $::env(GCELL_CSV)"
}
