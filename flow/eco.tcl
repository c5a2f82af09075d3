# Engineering change on the routed database
# Routing 1 left setup at -1.51 ns at the slow corner, hold at -0.09 ns, a
# macro pin at 1.37 ns of slew against 0.60 ns, eleven pins over their
# capacitance limits and 34 nets over an antenna rule, all on extracted
# parasitics. Every earlier repair ran on estimates, which put the worst
# output load (u_list.delta_state[0]_reg/Q) at a fraction of its extracted
# 357 fF. This stage repairs on the extracted parasitics of the detailed
# routes and routes only the nets whose pins changed or moved.
# A second round runs the same script on the first round's result
# (ECO_FROM=eco ECO_STAGE=eco2): on routing 3 the first round's antenna
# splits left a gate-enable net driven by a sg13g2_buf_1 at 2.46 ns of slew.
source flow/settings.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
load_stage $from
read_constraints func 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/$stage
file mkdir $reports

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set test_ports [get_ports {scan_en test_mode}]
set shift_port [get_ports {scan_en}]

source flow/extract.tcl
source flow/antenna_buffers.tcl

rename_cells_apart_from_nets

proc report_state {label} {
  global reports
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup_$label.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical_$label.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: %s: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns, %d slew and %d capacitance violators" \
    $label $wns $tns $hold $slews $caps]
}

# Each signal net's pins, with their cells' masters, places and orientations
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
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

# Remove the wires of every net whose pins changed since the given signatures
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set after [net_signatures]
  set destroyed 0
  set changed 0
  dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    incr changed
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $changed nets changed their pins; wires of $destroyed of them removed for routing"
  return $after
}

# Nets whose wires this router release misreads
# The detailed router, reading back a routed net, ends a path at a turn only
# when the point after the turn has no wire extension; where it has one, it
# joins the points before and after the turn into one diagonal segment and
# stops with DRT-1010 ("Unsupported non-orthogonal wire"). The first trial
# of this stage stopped so on 45 nets. The routed database as the router
# wrote it has no such turn; after extraction, which orders each net's wires
# again, 1,931 nets had one. Their wires are removed, and the router lays
# them again.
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
# Beside the nets that the edits changed (removed already), these are the
# nets that the router would misread, and the nets of every cell within 2 um
# of a new, resized or moved cell in its row or the rows next to it: in the
# first trial the router stopped with DRT-1231 (a pin without an access
# point) on a flip-flop beside a new cell whose net had kept its wires.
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
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
  # Nets with a non-default rule (the clock tree's) lose a segment when the
  # router reads them back and writes them again: in the second trial the
  # root nets clk_core and ring_clk lost the segment from their pin, whose
  # two ends carry different wire extensions (0 and 200), and were left open.
  # They are routed afresh.
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rule_nets
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved; wires removed from $neighbours nets at them, $misread nets that the router would misread and $rule_nets nets with a non-default rule"
}

# Split nets that their diodes take over the fanout limit
# On routing 2 the antenna repair put 11 diodes on one net of 8 loads
# (net33199), which then carried 587 fF against 300 fF. The eastern loads of
# such a net, its diodes aside, move behind a buffer of their own beside the
# net's driver (beside their middle load where a port drives the net) until
# the net is within the limit; only the new buffers move in the
# legalization, and those inside the ACS region join its group first. Placed
# at the loads' centre and outside the group, one buffer of the first trial
# was legalized 312 um away.
set antenna_splits 0
set antenna_buffers 0
proc net_loads {net} {
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
  }
  return [list [lsort -integer -index 0 $loads] $diodes]
}

proc split_diode_nets {limit cells_before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set buffers {}

  # Route the new nets globally, or the detailed router leaves them open
  # Routing 3 at first had 11 such nets without a wire.
  global_route -start_incremental
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [net_loads $net] loads diodes
    if {[llength $loads] <= $limit || $diodes == 0} {
      continue
    }
    set before [llength $loads]

    # Move the eastern loads behind a buffer until the net is within the limit
    # Diodes stay on the net whose gates they protect, and the buffer goes
    # beside the net's driver, so that its input adds no wire to the net. The
    # clean run of 2026-12-25 moved diodes too and placed each buffer on the
    # middle one of its moved loads: on net33404 (driver at x = 1464 um) two
    # loads at 1490 and 2120 um put the buffer at 2120 um, its input became
    # the violating gate at the end of a 650 um wire, and each later round
    # added a link to a chain of buffers there; the stage ended with 2
    # antenna violations.
    while {[llength $loads] > $limit} {
      set gates {}
      foreach load $loads {
        if {[[[[lindex $load 2] getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          lappend gates $load
        }
      }
      set chunk [expr {min($limit, [llength $loads] - $limit + 1)}]
      if {[llength $gates] >= $chunk} {
        set moved [lrange $gates end-[expr {$chunk - 1}] end]
      } else {
        # More diodes than the gates can shed: the eastern loads move with
        # the diodes among them, which stand beside the gates they protect
        # and stay in reach of them behind the buffer at the driver. A net
        # of the clean run of 2026-12-25 (second machine) came out of the
        # first diode round with 16 loads and too few gates to move, and the
        # stage stopped here.
        set moved [lrange $loads end-[expr {$chunk - 1}] end]
        puts "eco: [$net getName] has $diodes diodes among [llength $loads] loads; $chunk eastern loads move, diodes included"
      }
      set middle [lindex $moved [expr {[llength $moved] / 2}]]
      set x [expr {[lindex $middle 0] / double($dbu)}]
      set y [expr {[lindex $middle 1] / double($dbu)}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
      set pins [lmap load $moved {get_pins "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
        -buffer_name "antenna_split_[incr ::antenna_splits]"

      # Find the new buffer as the driver of the moved loads
      set buffer "NULL"
      set new_net [[lindex $moved 0 2] getNet]
      if {$new_net ne $net} {
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
          }
        }
      }
      if {$buffer eq "NULL"} {
        error "eco: no new buffer drives the loads moved off [$net getName]"
      }
      lappend buffers $buffer
      lassign [net_loads $net] loads diodes
    }
    puts "eco: [$net getName] had $before loads with its diodes, [llength $loads] after the split"
    incr split
  }
  # Legalize the split buffers and the diodes of this round
  # repair_antennas places its diodes without regard to the ACS region: a
  # diode across the region's edge, or inside it and outside its group, is
  # illegal. The clean run of commit dcf818c stopped at the placement check
  # after the fill (DPL-0033) with no split in its last diode round, whose
  # diodes were never legalized. Every cell new since the snapshot moves
  # now, all others stay locked.
  set moving {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend moving $inst
    }
  }
  if {[llength $moving]} {
    join_acs_region
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $moving {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  route_globally $::stage "after splitting diode nets" $::reports/congestion_split.rpt -end_incremental
  puts "eco: $split nets split behind [llength $buffers] buffers for their diodes; [llength $moving] new cells legalized"
}

# Signal nets of two or more pins without a wire
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Give open nets a global route
# Touching a pin makes the incremental global router route the net again.
proc route_open_nets {} {
  set nets [open_nets]
  global_route -start_incremental
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  route_globally $::stage "of open nets" $::reports/congestion_open.rpt -end_incremental
  puts "eco: [llength $nets] open nets routed globally again"
}

proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Timing on the detailed routes before the change
extract_elsewhere $build/$from/$from.odb $reports/before.spef
report_state before
puts "eco: [llength [turn_extension_nets]] nets with a turn into an extended point in the routed database"

# A second round changes nothing where the first left no miss
if {$from ne "route" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && \
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && \
    [llength [open_nets]] == 0 && [check_antennas] == 0} {
  write_db $build/$stage/$stage.odb
  puts "eco: $from left no setup, hold, slew, capacitance, antenna or open-net miss; $stage.odb is its database unchanged"
  exit
}

# Clock leaves with slow sink slews
# On routing 1 one leaf net (clknet_3_5__leaf_u_list.clk_gated_copy12) ran
# 450 um east of its sinks and back, and gave its seven sinks 0.21 ns of
# slew at the slow corner and 0.165 ns at the typical one, against the
# clock limit of 0.15 ns there. No other sink passed 0.154 ns at the slow
# corner. A leaf buffer whose sinks see more than 0.17 ns at the slow
# corner moves to the middle of its sinks, and its nets are routed again.
proc move_slow_clock_leaves {limit} {
  set moved {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[lsearch -exact $moved $inst] >= 0 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    puts "eco: clock buffer [$inst getName] moves from [$inst getLocation] to $x $y ([get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns)"
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
  puts "eco: [llength $moved] clock leaf buffers moved"
  return $moved
}

# Drivers that repair_design leaves over their capacitance limit
# On routing 3 repair_design reported these and changed nothing, in both eco
# rounds: eight sg13g2_buf_1 repeaters on the write data of the decision
# memories (place29440 and others) drove 0.30 to 0.35 pF of extracted wire
# against their limit of 0.30 pF. Each driver still over its limit is
# replaced by the next size of its function, up to three times. The first
# round's own buffering removes most violators; this runs in the rounds that
# start from an eco result.
proc upsize_overloaded_drivers {} {
  set resized 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set expected [sta::max_capacitance_violation_count]
    if {$expected == 0} {
      break
    }
    tee -quiet -variable report {report_check_types -max_capacitance -violators}
    set pins {}
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin]} {
        lappend pins [list $inst $pin]
      }
    }
    if {[llength $pins] != $expected} {
      error "eco: read [llength $pins] capacitance violators from report_check_types, where OpenSTA counts $expected"
    }
    foreach entry $pins {
      lassign $entry name pin
      # OpenSTA prints bus-bit brackets plain, the database keeps them
      # escaped: the second eco round of commit 8a4d259 stopped here on
      # u_list.read_word[309]_reg.
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $name for a capacitance violator"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> function size]} {
        puts "eco: $name ($master) over its capacitance limit has no larger size"
        continue
      }
      set bigger ""
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [llength [get_lib_cells -quiet */${function}_$candidate]]} {
          set bigger ${function}_$candidate
          break
        }
      }
      if {$bigger eq ""} {
        puts "eco: $name ($master) over its capacitance limit has no larger size"
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
      puts "eco: $name/$pin over its capacitance limit: $master replaced by $bigger"
      incr resized
    }
  }
  puts "eco: [sta::max_capacitance_violation_count] capacitance violators left after $resized upsizings"
}

# Loads that stay over their slew limit
# In the continuation of build E (commit 3ba736e) a hold buffer of the repair
# stage, hold33983 (sg13g2_dlygate4sd3_1, which has no larger size), drove
# 383 um of wire to u_decision2.u_macro/A_DIN[49]: 0.64 ns of slew against the
# memory pin's 0.60 ns at the slow corner on extracted parasitics, before and
# after both eco rounds, since repair_design left the net as it was. Each
# input pin still over its limit after repair_design gets a sg13g2_buf_4
# beside it, driving that pin alone; the wire then ends on the buffer's input,
# whose limit is the standard cells'. An output pin over its limit is left to
# repair_design and reported.
proc buffer_slow_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set expected [sta::max_slew_violation_count]
  set buffers {}
  if {$expected == 0} {
    puts "eco: no pin over its slew limit after repair_design"
    return $buffers
  }
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin]} {
      lappend pins [list $inst $pin]
    }
  }
  if {[llength $pins] != $expected} {
    error "eco: read [llength $pins] slew violators from report_check_types, where OpenSTA counts $expected"
  }
  foreach entry $pins {
    lassign $entry name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $name for a slew violator"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      error "eco: no pin $term on $name for a slew violator"
    }
    if {[$iterm isOutputSignal]} {
      puts "eco: output $name/$term over its slew limit is left to repair_design"
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin [sta::find_pin "$name/$term"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: OpenSTA finds no pin $name/$term"
    }
    # With one load pin insert_buffer takes the net from the pin, and it
    # may number the name that it is given: the buffer is found as the new
    # driver of the pin's net.
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name "slew_buffer_[incr ::slew_buffers]"
    set buffer "NULL"
    set new_net [$iterm getNet]
    if {$new_net ne "NULL" && $new_net ne $net} {
      foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
      error "eco: insert_buffer put no sg13g2_buf_4 before $name/$term"
    }
    lappend buffers $buffer
    puts [format "eco: %s/%s over its slew limit gets %s at (%.1f, %.1f) um" $name $term [$buffer getName] $x $y]
  }
  puts "eco: [llength $buffers] buffers beside loads over their slew limit, [sta::max_slew_violation_count] slew violators left"
  return $buffers
}

# Repair
# The fill comes out so that new and resized cells find room; the global
# router follows the edits incrementally. Design repair runs with scan_en and
# test_mode free, and hold repair with scan_en free, as in the repair stage.
remove_fillers
set before [net_signatures]
set cells_before [cell_snapshot]
global_route -start_incremental
set moved_clock_buffers [move_slow_clock_leaves 0.17]

# The global route's estimate goes under the extraction
# Each net keeps its extracted parasitics until an edit changes its pins, and
# is then estimated again from its incremental global route. Without an
# estimate, a net that the repair made had pin capacitance only: in the first
# round on routing 3 repair_design gave a gate-enable net of 0.39 pF, spread
# over 730 um, a sg13g2_buf_1 (fanout34214, 2.46 ns of slew at the slow
# corner). A placement estimate runs straight across a decision memory, whose
# blockage covers Metal1 to Metal4: in the first round of build H two
# sg13g2_buf_1 north of u_decision0.u_macro (fanout34636 and fanout34635) were
# estimated at 0.12 and 0.07 pF for loads south of it, were routed round its
# west end at 0.24 and 0.17 pF, and left setup at -1.10 ns. The estimate
# follows the clock moves, since the resizer refuses to start on nets that an
# edit left without a new estimate (EST-0104); the moved leaf nets keep their
# extracted parasitics until they are routed again.
estimate_parasitics -global_routing
read_corner_spefs $reports/before.spef
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
if {$from ne "route"} {
  upsize_overloaded_drivers
}
buffer_slow_loads
repair_timing -setup -setup_margin 0.05 -max_utilization 75 -repair_tns 100 -max_iterations 400
unset_case_analysis $shift_port
repair_timing -hold -hold_margin 0.05 -max_utilization 75
set_case_analysis 0 $shift_port
join_acs_region

# Legalize only what changed
# Cells that kept their master stay where they are; new and resized cells
# find legal sites around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && \
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] && \
      [lsearch -exact $moved_clock_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] others"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [destroy_changed_wires $before]
route_globally $stage "after the repairs" $reports/congestion.rpt -end_incremental

puts "eco: [llength [turn_extension_nets]] nets with a turn into an extended point after the global route"
write_db $build/$stage/${stage}_placed.odb

# Antenna diodes on the changed global routes and the kept detailed wires
# Diodes only: a jumper changes a route without changing the net's pins, so
# its wires would not be found for routing again.
set cells_diodes [cell_snapshot]
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
split_diode_nets 8 $cells_diodes
destroy_changed_wires $after

# Route the changed nets, and repair antennas on the new routes
# The first round adds diodes, later rounds buffer the gates that still
# break a rule (see buffer_antenna_gates). A later round routes again only
# around the cells that its repair added:
# in the second trial each round routed the nets at all changed cells again
# (3,500 to 3,750 nets), and left 11, then 6, then 1 antenna violation.
set cells_round $cells_before
route_open_nets
for {set round 1} {1} {incr round} {
  prepare_reroute $cells_round
  detailed_route -droute_end_iter 20 -output_drc $reports/route_drc_$round.rpt -drc_report_iter_step 5 -verbose 1
  set violations [check_antennas -report_file $reports/antennas_$round.rpt]
  puts "eco: routing round $round leaves $violations antenna violations"
  if {$violations == 0 || $round == 3} {
    break
  }
  set signatures [net_signatures]
  set cells_round [cell_snapshot]
  if {$round == 1} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
    split_diode_nets 8 $cells_round
  } else {
    buffer_antenna_gates $reports/antennas_$round.rpt
  }
  destroy_changed_wires $signatures
}

# Fail on a net that the router left open
set open [open_nets]
if {[llength $open]} {
  error "eco: [llength $open] nets without a wire, first [[lindex $open 0] getName]"
}

# Fill, supplies and legality
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
# On a failure the report and the database stay for reading
if {[catch {tee -quiet -variable legality "check_placement -verbose -report_file_name $reports/placement_check.rpt"} message] || \
    [regexp {\[ERROR} $legality]} {
  if {[info exists legality]} {
    puts $legality
  }
  write_db $build/$stage/${stage}_illegal.odb
  error "eco: check_placement finds illegal cells ($message), see $reports/placement_check.rpt and ${stage}_illegal.odb"
}
write_db $build/$stage/$stage.odb
puts "eco: wrote $build/$stage/$stage.odb"

set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/eco.png
