# Probe of the eco stage's estimate for the nets that its repair makes
source flow/settings.tcl
set script [expr {[info exists ::env(PROBE_ECO_SCRIPT)] ? $::env(PROBE_ECO_SCRIPT) : "flow/eco.tcl"}]
set driver_pin u_list.nbiot_reg_D_sg13g2_a21oi_1_Y_A2_sg13g2_inv_4_Y/Y

# Read a net's load and wire capacitance at the slow corner
proc net_cap {net} {
  tee -quiet -variable text [list report_net -corner slow -digits 4 $net]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    return "?"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc net_wire_cap {net} {
  tee -quiet -variable text [list report_net -corner slow -digits 4 $net]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    return "?"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Measure a net's detailed wire and its western end
proc routed_length {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set west ""
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      if {$west eq "" || [lindex $point 0] < $west} {
        set west [lindex $point 0]
      }
      set previous $point
    }
  }
  rename $decoder ""
  return [format ", routed %.1f um reaching x %.1f um" [expr {$length / double($dbu)}] [expr {$west / double($dbu)}]]
}

# Tell the repair's own buffers from older ones
# In a routed database the repair stage's buffers (place*) count as old.
proc new_buffer {inst} {
  global cells_before
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  if {[info exists cells_before]} {
    return [expr {![dict exists $cells_before [$inst getName]]}]
  }
  return [expr {![string match place* [$inst getName]]}]
}

# Report the buffers that the repair put behind the driver
proc report_tree {label pin_name level timing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [get_pins $pin_name]
  set net [get_full_name [get_nets -of_objects $pin]]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set slack [expr {$timing ? [format ", slack %.3f ns" [get_property $pin slack_max]] : ""}]
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set spread [format "loads in x %.1f to %.1f, y %.1f to %.1f um" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  set routed [expr {[info exists ::env(PROBE_ROUTED_DB)] ? [routed_length [sta::sta_to_db_net [get_nets $net]]] : ""}]
  puts [format "probe: %s: %s%s drives %s: %d %s, %.4f pF (wire %.4f pF)%s%s" $label \
    [string repeat "  " $level] $pin_name $net [llength $loads] $spread [net_cap $net] [net_wire_cap $net] $routed $slack]
  foreach load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set name [$inst getName]
    if {![new_buffer $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts [format "probe: %s: %s%s %s at (%.1f, %.1f) um" $label [string repeat "  " [expr {$level + 1}]] \
      $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    report_tree $label $name/X [expr {$level + 2}] $timing
  }
}

# Report slack, the buffer tree and its worst path
proc report_probe {label {timing 1}} {
  global driver_pin
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst u_decision0.u_macro] getBBox]
  puts [format "probe: %s: u_decision0.u_macro covers x %.1f to %.1f, y %.1f to %.1f um" $label \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$timing} {
    puts [format "probe: %s: setup WNS %.3f ns, TNS %.3f ns over the corners" $label \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  report_tree $label $driver_pin 0 $timing
  if {$timing} {
    report_checks -path_delay max -scenes slow -through [get_pins $driver_pin] -fields {slew cap fanout} -digits 3
  }
}

set start [clock seconds]

# Extract a routed result and report it, when one is given
if {[info exists ::env(PROBE_ROUTED_DB)]} {
  set reports $build/$::env(ECO_STAGE)
  file mkdir $reports
  read_corners
  read_db $::env(PROBE_ROUTED_DB)
  source flow/layer_rc.tcl
  read_constraints func 1
  source flow/extract.tcl
  rename_cells_apart_from_nets
  extract_elsewhere $::env(PROBE_ROUTED_DB) $reports/routed.spef
  puts "probe: $::env(PROBE_ROUTED_DB) extracted"
  report_probe "on the extraction"
  puts "probe: done in [expr {[clock seconds] - $start}] s"
  exit
}
puts "probe: eco script $script, stage $::env(ECO_STAGE)"

# Split the eco script at the legalization and at the write of the placed database
set file [open $script]
set text [read $file]
close $file
set legalize [string first "\n# Legalize only what changed" $text]
set placed [string first "\nwrite_db \$build/\$stage/\${stage}_placed.odb" $text]
if {$legalize < 0 || $placed < $legalize} {
  error "probe: $script has no legalization before its placed database"
}

# Run round 1 up to the end of its repairs
eval [string range $text 0 $legalize]
report_probe "after the repairs"

# Legalize and route the changed nets globally
eval [string range $text $legalize $placed]
report_probe "after legalization"

# Estimate every net from the global route
# Where the repair ran on placement estimates, this drops the extraction of
# the other nets too, so only the loads are reported.
estimate_parasitics -global_routing
report_probe "on the global route" 0
puts "probe: done in [expr {[clock seconds] - $start}] s"
