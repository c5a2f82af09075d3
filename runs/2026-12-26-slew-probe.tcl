# Probe of buffer_slow_loads on the repair stage's database: a memory input
# made to break its slew limit (its driver moved 900 um east), then repaired.
source flow/settings.tcl
load_stage repair
read_constraints func 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set src [open flow/eco.tcl]
set text [read $src]
close $src
regexp {(proc buffer_slow_loads \{\} \{.*?\n\})\n} $text -> body
eval $body
estimate_parasitics -placement
puts "probe: slew violators on the repair database: [sta::max_slew_violation_count]"
set macro [$block findInst u_decision2.u_macro]
set iterm [$macro findITerm {A_DIN[49]}]
set net [$iterm getNet]
puts "probe: net [$net getName]"
foreach it [$net getITerms] {
  if {[$it isOutputSignal]} {
    set drv [$it getInst]
  }
}
puts "probe: driver [$drv getName] [[$drv getMaster] getName] at [$drv getLocation]"
lassign [$drv getLocation] dx dy
$drv setLocation [expr {$dx + 900 * $dbu}] $dy
# weakest size of the same function
if {[regexp {^(sg13g2_.*)_([0-9]+)$} [[$drv getMaster] getName] -> function size] && $size > 1 && \
    [llength [get_lib_cells -quiet */${function}_1]]} {
  replace_cell [get_cells [$drv getName]] [lindex [get_lib_cells */${function}_1] 0]
}
estimate_parasitics -placement
report_check_types -max_slew -violators
puts "probe: slew violators after the bad edit: [sta::max_slew_violation_count]"
set buffers [buffer_slow_loads]
puts "probe: buffers [llength $buffers]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $buffers { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
foreach inst $buffers {
  puts "probe: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] group [$inst getGroup]"
}
report_check_types -max_slew -violators
puts "probe: slew violators after the buffers: [sta::max_slew_violation_count]"
report_checks -through [get_pins {u_decision2.u_macro/A_DIN[49]}] -path_delay min -digits 3
repair_timing -hold -hold_margin 0.05 -max_utilization 75
puts "probe: repair_timing ran after the buffers"
