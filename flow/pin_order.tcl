# Pin order of a revision
source flow/handoff_settings.tcl
read_revision
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect every pin shape with its edge and offset
set shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      if {[$box yMax] >= [$die yMax]} {
        lassign [list north $x] edge offset
      } elseif {[$box xMax] >= [$die xMax]} {
        lassign [list east $y] edge offset
      } elseif {[$box yMin] <= [$die yMin]} {
        lassign [list south $x] edge offset
      } elseif {[$box xMin] <= [$die xMin]} {
        lassign [list west $y] edge offset
      } elseif {$supply} {
        lassign [list area $x] edge offset
      } else {
        error "pin_order: signal pin $name lies inside the die, off every edge"
      }
      set layer [[$box getTechLayer] getName]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $edge $offset $name $direction $layer $corners]
    }
  }
  if {$count == 0} {
    error "pin_order: pin $name has no shape"
  }
}

# Number the shapes along each edge
set rows {}
foreach edge {north east south west area} {
  set order 0
  foreach shape [lsort -real -index 1 [lsort -dictionary -index 2 $shapes]] {
    lassign $shape shape_edge offset name direction layer corners
    if {$shape_edge ne $edge} {
      continue
    }
    incr order
    set microns [lmap value $corners {format %.3f [expr {double($value) / $dbu}]}]
    lappend rows [join [list $name $direction $edge $order [format %.3f [expr {$offset / $dbu}]] $layer {*}$microns] ,]
  }
  puts "pin_order: $order shapes on $edge"
}

# Write the file
# The file is CSV with '#' comment lines, which describe the columns, above
# its header row.
set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {double($value) / $dbu}]}]
set header [list \
  "Pin order of $revision (block [$block getName]), written by flow/pin_order.tcl from $database" \
  "Die outline [join $die_microns {, }] um (x_min, y_min, x_max, y_max)" \
  "One row for each shape of a block pin:" \
  "  pin        port name" \
  "  direction  input, output or inout" \
  "  edge       north, east, south or west, the die edge that the shape touches," \
  "             or area for a supply stripe inside the outline" \
  "  order      1, 2, ... along the edge, from its west end on north and south" \
  "             and from its south end on east and west; area shapes from the west" \
  "  offset_um  the shape's centre from that end of the edge; for area shapes," \
  "             from the die's west edge" \
  "  layer      routing layer of the shape" \
  "  x_min_um, y_min_um, x_max_um, y_max_um" \
  "             the shape, from the die's lower left corner"]
set pin_file $views/${revision}_pins.csv
set file [open $pin_file w]
foreach line $header {
  puts $file "# $line"
}
puts $file "pin,direction,edge,order,offset_um,layer,x_min_um,y_min_um,x_max_um,y_max_um"
puts $file [join $rows \n]
close $file
puts "pin_order: wrote [llength $rows] shapes of [llength [$block getBTerms]] pins to $pin_file"
