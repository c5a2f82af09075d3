# East revision's final views
source flow/settings.tcl
set stage $::env(ECO_BUILD)/east
set final $::env(ECO_BUILD)/final
file mkdir $final
read_corners
read_db $stage/east.odb
source flow/layer_rc.tcl
puts "east_final: loaded $stage/east.odb"
read_constraints func_east 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rename cells that share a net's name (flow/extract.tcl)
source flow/extract.tcl
rename_cells_apart_from_nets

# Write the final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v
puts "east_final: wrote $final/$top.odb, .def and .v"

# Extract, and write the slow and fast SPEF
extract_to $final/$top.spef
read_corner_spefs $final/$top.spef
puts "east_final: wrote $final/${top}_slow.spef and ${top}_fast.spef"

# Report timing on the extracted parasitics
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $final/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $final/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "east_final: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns with extracted parasitics" $wns $tns $hold]

# Draw the layout
set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $final/final.png
