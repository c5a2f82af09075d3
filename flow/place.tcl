# Placement
source flow/settings.tcl
load_stage pdn
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/place

# Fail the stage on a named problem
set problems 0
proc problem {message} {
  global problems
  puts "place: ERROR $message"
  incr problems
}

# Restrict signal routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Check the macros before placing cells
puts "place: checking that every macro lies inside the die and overlaps no other"
set die [$block getDieArea]
set memories [macro_instances]
foreach inst $memories {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    problem "[$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    problem "[$inst getName] is not fixed"
  }
  foreach other $memories {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      problem "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Check the constraints
# Every endpoint must be timed and every register clocked.
puts "place: checking for unconstrained endpoints and unclocked registers"
tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  problem "check_setup reports unconstrained or unclocked points"
}

if {$problems} {
  error "place: $problems problems before placement"
}

# Hold the high-fanout nets during global placement
# The resizer inside timing-driven placement stops with RSZ-2008 while it
# rebuffers the synchronized reset net on this kit, so nets of more than 200
# loads (resets and scan enable) are left to repair_design afterwards.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > 200 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "place: [llength $held_nets] high-fanout nets held during global placement"

# Place globally
# Placement 6 (timing-driven only) diverged and reverted to a snapshot with
# 20% overflow; its congestion estimate overflowed by 10,307 in a band from
# x = 1,500 to 2,200 um, where the ACS cells crowd the fence's east edge
# beside the metric registers outside it. Routability-driven placement
# (placement 7) halved that estimate to 5,302 at the same WNS, and a global
# route with the routing stage's adjustments left 608.
global_placement -timing_driven -routability_driven -density 0.60
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Buffer the ports and repair slew, capacitance and fanout
# The resizer leaves nets under case analysis alone, so scan_en and test_mode
# are released for the repair, which then buffers their trees, and held at
# their functional value again afterwards, as constraints/func.sdc holds them.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Legalize
join_acs_region
detailed_placement
optimize_mirroring

# Repair setup with ideal clocks
# The repair covers every violating endpoint. On placement run 2 it took the
# worst slack from -3.85 to -3.00 ns in six minutes on six threads, where the
# worst-endpoint repair alone left the weak cells of the ACS paths in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_utilization 70 -repair_tns 100 -max_passes 200 -verbose
join_acs_region
detailed_placement
puts "place: checking the legality of the placement"
tee -quiet -variable legality {check_placement -verbose}
if {[regexp {\[ERROR} $legality]} {
  puts $legality
  problem "check_placement finds illegal cells"
}

# Connect the supplies of new cells and check the grid
puts "place: checking that every supply pin reaches the grid"
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      problem "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    problem "check_power_grid on $net: $message"
  }
}

# Write the database
write_db $build/place/place.odb
puts "place: wrote $build/place/place.odb"

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
report_worst_slack -max
report_tns -max
report_design_area
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "place: slow corner WNS %.3f ns, TNS %.3f ns, utilization %.1f%% with macros" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [expr {100.0 * $cell_area / $core_area}]]

# Estimate congestion by a short global route
# The route is for the report only; the database above holds no guides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/congestion.rpt -verbose
puts "place: congestion report in $reports/congestion.rpt"

# Draw the placement
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
puts "place: picture in $reports/place.png"

if {$problems} {
  error "place: $problems problems"
}
