# Antenna repair by buffers beside the gates
# Sourced by the eco rounds (flow/eco.tcl) and the east-pin ECO
# (eco/east.tcl), each after flow/settings.tcl.

# Gate areas of the cells' input pins, from the cell library's LEF
proc gate_areas {} {
  set areas [dict create]
  set lef [open $::cell_lef]
  set master ""
  set pin ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $master/$pin $area
    }
  }
  close $lef
  return $areas
}

# Let the given new cells inside the ACS region join its group
# Only these cells: join_acs_region in a filled design also takes in the
# fill cells inside the region, and those across its edge then fail the
# placement check (DPL-0033 in the east ECO's first trial, 427 cells).
# As there, only a cell wholly inside the region joins (inside_region_box in
# flow/settings.tcl).
proc join_acs_group {insts} {
  set block [ord::get_db_block]
  set region [$block findRegion acs_array]
  set group [$block findGroup acs_array]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {[inside_region_box $inst $box]} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

# Buffer each gate that a diode round left over an antenna rule
# On the clean run of 2026-12-25, net33404 kept u_cell_copy14/GATE at a
# cumulative ratio of 226.68 against 200 on Metal3 with five diodes in its
# row: the router joined them to the net above the gate's Metal3 wire, so
# check_antennas counted no diode area there, and each round added another.
# The ratio is the wire's area over the gate area that it reaches, so a
# buffer beside the gate, driving it alone, takes the wire onto its own
# input. Its size is the smallest whose input gate area brings the worst
# ratio of the pin 20% under the rule.
proc buffer_antenna_gates {report_file} {
  set block [ord::get_db_block]
  set areas [gate_areas]
  set worst [dict create]
  set pin ""
  set ratio 0
  set report [open $report_file]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)\s} $line -> pin]} {
      continue
    }
    if {[regexp {(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      if {$pin eq "" || $required <= 0} {
        error "eco: unread line of $report_file: $line"
      }
      set factor [expr {$ratio / $required}]
      if {![dict exists $worst $pin] || [dict get $worst $pin] < $factor} {
        dict set worst $pin $factor
      }
    }
  }

  set buffers {}
  global_route -start_incremental
  dict for {pin factor} $worst {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst_name [string map {\\ {}} $inst_name]
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: the antenna report names $pin, which the database does not hold"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $areas $master/$term]} {
      error "eco: no gate area for $master/$term in the cell library"
    }
    set needed [expr {[dict get $areas $master/$term] * $factor / 0.8}]
    set cell ""
    foreach candidate {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      set cell $candidate
      if {[dict get $areas $candidate/A] >= $needed} {
        break
      }
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name "antenna_buffer_[incr ::antenna_buffers]"
    insert_buffer -buffer_cell $cell -net [get_nets [[[$inst findITerm $term] getNet] getName]] \
      -load_pins [get_pins [$inst getName]/$term] -location [list $x $y] -buffer_name $name
    set buffer [[[$inst findITerm $term] getNet] getITerms]
    foreach iterm $buffer {
      if {[$iterm isOutputSignal]} {
        lappend buffers [$iterm getInst]
      }
    }
    puts [format "eco: %s at %.2f times its antenna rule gets %s (%s)" $pin $factor $cell $name]
  }
  if {[llength $buffers]} {
    puts "eco: [join_acs_group $buffers] antenna buffers inside the ACS region joined its group"
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $buffers {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  set folder [file dirname $report_file]
  route_globally [file tail $folder] "after the antenna buffers" $folder/congestion_buffers.rpt -end_incremental
  puts "eco: [llength $buffers] buffers beside gates over their antenna rule"
}
