# Scan chain stitching by location
# Chain 0 holds the ring_clk registers, chains 1 to 7 the clk_core registers,
# balanced, so that no chain changes clock. Each chain runs in lanes that turn
# at the east end and come back, so both of its ends lie towards the west edge,
# where scan_in and scan_out are. No chain ends on a synchronizer's first stage.
source flow/settings.tcl
load_stage place
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/stitch

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Find the clock port that a register's clock pin comes from
# The walk goes back through clock gates (GCLK from CLK) and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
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
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *slgcp* $master] || [string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage, which no chain may end on
proc sync_first_stage {name} {
  return [regexp {(^|\.)(u_rst_[a-z]+|u_[a-z]+_reset_to_[a-z]+|u_[a-z]+_sync)\.stage1_reg$} $name]
}

# Sort the scan flops by clock
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  switch -- $source {
    ring_clk {lappend ring_flops $inst}
    clk_core {lappend core_flops $inst}
    default {error "stitch: [$inst getName] is clocked from '$source', neither clk_core nor ring_clk"}
  }
}
puts "stitch: [llength $core_flops] clk_core and [llength $ring_flops] ring_clk scan flops"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a chain's flops in an even number of lanes, east in one and west in the next
proc lane_order {flops lanes} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -decreasing -index 2 $keyed]
  set count [llength $keyed]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set members [lrange $keyed $first $last]
    if {$lane % 2 == 0} {
      set members [lsort -integer -increasing -index 1 $members]
    } else {
      set members [lsort -integer -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Move a non-synchronizer flop to the end if the chain ends on a first stage
proc fix_chain_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![sync_first_stage [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "stitch: a chain holds only synchronizer first stages"
  }
  if {$i != $last} {
    set moved [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $moved
    puts "stitch: moved [$moved getName] to the end of its chain"
  }
  return $order
}

# Split the clk_core flops into seven bands by height
set chains [dict create]
dict set chains 0 [lane_order $ring_flops 4]
set keyed {}
foreach inst $core_flops {
  lassign [centre $inst] x y
  lappend keyed [list $inst $y]
}
set keyed [lsort -integer -decreasing -index 1 $keyed]
set count [llength $keyed]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $count / 7}]
  set last [expr {$chain * $count / 7 - 1}]
  set members {}
  foreach member [lrange $keyed $first $last] {
    lappend members [lindex $member 0]
  }
  dict set chains $chain [lane_order $members 4]
}

# Place a buffer next to a port and join it to the design
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer {name port_net side_net is_input bterm} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$is_input} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $side_net
  } else {
    [$inst findITerm A] connect $side_net
    [$inst findITerm X] connect $port_net
  }
  return $inst
}

# Stitch each chain
set lengths {}
set lines {}
for {set chain 0} {$chain <= 7} {incr chain} {
  set order [fix_chain_end [dict get $chains $chain]]
  lappend lengths [llength $order]

  # scan_in port, its buffer and the first flop
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer "scan_in${chain}_buffer" $in_net $first_net 1 $in_bterm
  set previous $first_net
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
  }

  # The last flop, its buffer and the scan_out port; the tie cell goes
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
      error "stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  port_buffer "scan_out${chain}_buffer" $out_net $previous 0 $out_bterm
  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  lappend lines "chain $chain [llength $order] [join $names { }]"
}
puts "stitch: chain lengths $lengths"

# Check each chain by walking it from its scan_in port
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set clock ""
  for {set step 0} {$step < 10000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list $flops $clock [$bterm getName]]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        set next [[$inst findITerm Q] getNet]
        incr flops
        set source [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
          set clock $source
        } elseif {$clock ne $source} {
          error "stitch: chain $chain changes clock at [$inst getName]"
        }
        set last [$inst getName]
        break
      } elseif {[string match sg13g2_buf_* $master] && $pin eq "A" && [string match scan_*_buffer [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
        break
      }
    }
    if {$next eq ""} {
      error "stitch: chain $chain breaks after $flops flops"
    }
    set net $next
  }
  error "stitch: chain $chain does not end"
}
set file [open $reports/chains.rpt w]
puts $file "# Scan chains: chain, length, then flops from scan_in to scan_out"
foreach line $lines {
  puts $file $line
}
close $file
for {set chain 0} {$chain <= 7} {incr chain} {
  lassign [walk_chain $chain] flops clock port
  puts "stitch: chain $chain: $flops flops on $clock, ends at $port"
  if {$port ne "scan_out\[$chain\]"} {
    error "stitch: chain $chain ends at $port"
  }
}

# Legalize the port buffers and repair the new nets
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
join_acs_region
detailed_placement
global_connect

tee -quiet -variable legality {check_placement -verbose}
if {[regexp {\[ERROR} $legality]} {
  puts $legality
  error "stitch: check_placement finds illegal cells"
}

write_db $build/stitch/stitch.odb
puts "stitch: wrote $build/stitch/stitch.odb"
