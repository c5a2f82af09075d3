# Power estimate on the global routes

source flow/settings.tcl
set db_path $::env(POWER_DB)
set out $::env(POWER_OUT)

# Load the database with the typical views
read_corners
read_db $db_path
source flow/layer_rc.tcl
read_constraints func 1
set scene [sta::find_scene typ]

# Estimate the parasitics on the global routes
# A SPEF file, when given, takes their place, to check the estimate against
# an extraction of the same build.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  read_spef -corner typ $spef
  puts "power_estimate: loaded $db_path with the parasitics of $spef"
} else {
  estimate_parasitics -global_routing
  puts "power_estimate: loaded $db_path with global-route parasitics"
}

# Read the toggles of each net from the simulation
# Nets in the simulation netlist are named n_ID after their database id.
set handle [open $out/activity.saif]
set text [read $handle]
close $handle
if {![regexp {\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $text match scale unit]} {
  error "power_estimate: no timescale in $out/activity.saif"
}
regexp {\(DURATION\s+(\d+)\)} $text match duration
set seconds [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
set window [expr {$duration * $seconds}]
foreach line [split $text "\n"] {
  if {[regexp {^\s*\(n_(\d+) } $line match id]
      && [regexp {\(T1 (\d+)\)} $line match high]
      && [regexp {\(TC (\d+)\)} $line match toggles]} {
    set density($id) [expr {$toggles / $window}]
    set duty($id) [expr {double($high) / $duration}]
  }
}
unset text
puts [format "power_estimate: read %d nets over %.3f us of simulation" [array size density] [expr {$window * 1e6}]]

# Annotate every cell pin and port with the toggles of its net
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  incr pins
  set id [$net getId]
  if {[info exists density($id)]} {
    sta::set_power_pin_activity $pin $density($id) $duty($id)
    incr annotated
  }
}
foreach port [get_ports *] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net ne "NULL" && [info exists density([$net getId])]} {
    set id [$net getId]
    sta::set_power_pin_activity [sta::get_port_pin $port] $density($id) $duty($id)
  }
}
puts "power_estimate: annotated $annotated of $pins cell pins"

# Report the design's power by group
# design_power lists internal, switching, leakage and total power for the
# whole design, then for the sequential, combinational, clock, macro and pad
# groups.
report_power -scene typ > $out/power.rpt
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power $scene]
foreach group $groups {
  set index [expr {4 * [lsearch $groups $group]}]
  set power($group) [lrange $figures $index [expr {$index + 3}]]
}

# Sum each instance into its unit
# A unit is the name's u_ prefix up to the first dot or slash. Cells that the
# physical flow added under its own names (clock tree, repair and hold
# buffers) fall under "top". Clock tree buffers are named after the net that they drive, so
# those of the soft-bit array's clocks are also summed apart.
set softbits_clock_buffers {0 0 0 0}
set softbits_clock_buffer_count 0
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set values [sta::instance_power $inst $scene]
  puts $table [join [list $name [get_property $inst ref_name] {*}[lmap value $values {format %.6g [expr {$value * 1e3}]}]] \t]
  set unit top
  regexp {^(u_[^./]+)[./]} $name match unit
  if {$unit eq "top" && [regexp {^clkbuf_.*u_softbits} $name]} {
    set softbits_clock_buffers [lmap sum $softbits_clock_buffers value $values {expr {$sum + $value}}]
    incr softbits_clock_buffer_count
  }
  if {![info exists unit_power($unit)]} {
    set unit_power($unit) {0 0 0 0}
    set unit_cells($unit) 0
  }
  set unit_power($unit) [lmap sum $unit_power($unit) value $values {expr {$sum + $value}}]
  incr unit_cells($unit)
}
close $table
set table [open $out/units.tsv w]
puts $table "unit\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach unit [lsort [array names unit_power]] {
  puts $table [join [list $unit $unit_cells($unit) {*}[lmap value $unit_power($unit) {format %.4f [expr {$value * 1e3}]}]] \t]
}
close $table
if {![info exists unit_power(u_softbits)]} {
  error "power_estimate: no instance under u_softbits"
}
puts "power_estimate: wrote $out/instances.tsv and $out/units.tsv"

# List the pins whose activity did not come from the simulation
# OpenSTA gives the pins of an ungated clock net the clock's own activity
# whatever was set, so those pins are compared with the simulation. The
# memories' read data pins (A_DOUT) and the pins that they drive keep no set
# activity, because the kit times A_DOUT from the A_CLK edge.
set user 0
set clock_pins_kept 0
set clock_pins_differing 0
set origins [dict create clock 0 unknown 0]
set handle [open $out/unannotated.txt w]
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set activity [get_property $pin activity]
  set origin [lindex $activity 2]
  if {$origin eq "user"} {
    incr user
    continue
  }
  puts $handle "[get_full_name $pin] $activity"
  dict incr origins $origin
  set id [[$iterm getNet] getId]
  if {$origin eq "clock" && [info exists density($id)]} {
    if {abs([lindex $activity 0] - $density($id)) <= 0.01 * $density($id)} {
      incr clock_pins_kept
    } else {
      incr clock_pins_differing
    }
  }
}
close $handle
puts "power_estimate: $user of $pins cell pins carry the simulated activity"
puts "power_estimate: $clock_pins_kept clock pins carry the clock's activity, within 1% of the simulated, and $clock_pins_differing differ"

# Find the flip-flops' own clock-pin power
# With every flip-flop pin but the clock held still, the sequential group
# keeps only the internal power that each clock edge costs, apart from that
# of the data.
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pin $clock_pins {
  set is_clock([get_full_name $pin]) 1
}
foreach inst [all_registers -edge_triggered -cells] {
  foreach pin [get_pins -of_objects $inst] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[info exists is_clock([get_full_name $pin])] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set id [[$iterm getNet] getId]
    if {[info exists duty($id)]} {
      sta::set_power_pin_activity $pin 0.0 $duty($id)
    }
  }
}
puts "power_estimate: flip-flop pins but the clock held still"
set quiet [sta::design_power $scene]
set flop_clock_pins [lindex $quiet 7]

# Write the summary in mW
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
set handle [open $out/summary.txt w]
puts $handle "window_us [format %.3f [expr {$window * 1e6}]]"
puts $handle "pins_annotated $user of $pins ([format %.2f [expr {100.0 * $user / $pins}]]%)"
puts $handle "pins_not_annotated [dict get $origins unknown] without activity, [dict get $origins clock] with the clock's"
puts $handle "pins_with_clock_activity $clock_pins_kept within 1% of the simulation, $clock_pins_differing differing"
puts $handle "block_mw [mw [lindex $power(total) 3]]"
puts $handle "softbits_mw [mw [lindex $unit_power(u_softbits) 3]] ($unit_cells(u_softbits) cells)"
puts $handle "softbits_clock_buffers_mw [mw [lindex $softbits_clock_buffers 3]] ($softbits_clock_buffer_count cells)"
puts $handle "clock_group_mw [mw [lindex $power(clock) 3]]"
puts $handle "flop_clock_pins_mw [mw $flop_clock_pins]"
puts $handle "clock_network_mw [mw [expr {[lindex $power(clock) 3] + $flop_clock_pins}]]"
foreach group $groups {
  lassign $power($group) internal switching leakage total
  puts $handle "group $group internal [mw $internal] switching [mw $switching] leakage [mw $leakage] total [mw $total]"
}
close $handle
puts "power_estimate: wrote $out/summary.txt"
