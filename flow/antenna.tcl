# Antenna repair and fill on a fresh global route
# The parasitic estimate and the antenna repair both fail in the session that
# repaired timing on incremental routes: EST-0005 and EST-0104 when timing was
# estimated after the antenna repair, and GRT-0045 when diodes followed a
# jumper-only repair. So this stage loads the repaired database, routes it
# globally again with the settings of the global routing stage, and repairs
# antennas on that route.
source flow/settings.tcl
load_stage grt
read_constraints func 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/antenna

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
pin_access
# The iteration budget is the global routing stage's (flow/grt.tcl).
route_globally antenna first $reports/congestion.rpt -congestion_iterations 100 -verbose

# Repair antennas
# Each round reroutes the nets that took a diode or a jumper, and the stage
# stops if the reroutes bring back overflow.
# The reroutes write their congestion report to the name that route_globally
# leaves the router (congestion_later.rpt, see flow/settings.tcl), so that
# report is removed first and read after the repair.
file delete -force $::congestion_later_report
tee -variable repair {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20}
check_global_route antenna "after the antenna repair" $repair $::congestion_later_report
tee -quiet -variable antennas {check_antennas}
puts $antennas

# Count the loads of every net that took a diode
# A diode is one more load on its net: the first run of the routing stage took
# ten nets over the kit's fanout limit of 8 so. They are listed here.
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} {
    lappend diode_nets $net
  }
}
set diode_nets [lsort -unique $diode_nets]
set over_limit 0
foreach net $diode_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    incr over_limit
    puts "antenna: [$net getName] has $loads loads with its diodes"
  }
}
puts "antenna: [llength $diode_nets] nets with diodes, $over_limit of them over 8 loads"

# Fill the rows
# Decap cells break the kit's Metal1 rule M1.b, so only plain fill goes in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
tee -quiet -variable legality {check_placement -verbose}
if {[regexp {\[ERROR} $legality]} {
  puts $legality
  error "antenna: check_placement finds illegal cells"
}

write_db $build/antenna/antenna.odb
puts "antenna: wrote $build/antenna/antenna.odb"

# Picture
set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/antenna.png
