# Final database, netlist and reports
source flow/settings.tcl
load_stage eco2
read_constraints func 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/final

# Rename cells that share a net's name (flow/extract.tcl)
source flow/extract.tcl
rename_cells_apart_from_nets

# Write the final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
puts "final: wrote $build/final/$top.odb, .def and .v"

# Extract and report
# The timer uses the extracted values only once they are read back as SPEF,
# for each corner.
extract_to $reports/$top.spef
read_corner_spefs $reports/$top.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "final: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns with extracted parasitics" $wns $tns $hold]

# Draw the layout
set die [$block getDieArea]
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
save_image -resolution [expr {[$die dx] / double($dbu) / 1600}] $reports/final_supplies.png
