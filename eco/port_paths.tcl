# Worst port paths by interface
source flow/settings.tcl
read_corners
read_db $::env(PORT_DB)
source flow/layer_rc.tcl
source flow/extract.tcl
rename_cells_apart_from_nets

# Read the slow and fast copies of the nominal SPEF (PORT_SPEF)
set spef [file rootname $::env(PORT_SPEF)]
foreach corner {slow fast} {
  if {![file exists ${spef}_$corner.spef]} {
    error "port_paths: no ${spef}_$corner.spef"
  }
  read_spef -corner $corner ${spef}_$corner.spef
}
set mode $::env(PORT_MODE)
read_constraints $mode 1
puts "port_paths: $::env(PORT_DB) in mode $mode"

# List the port groups
set groups {
  stream_inputs {sym_valid sym_iq[*] sym_side[*]} from
  sym_ready sym_ready to
  result_outputs {res_valid res_data[*]} to
  res_ready res_ready from
  ring_inputs {ring_in_valid ring_in_data[*]} from
  ring_outputs {ring_out_valid ring_out_data[*]} to
  test_inputs {scan_en test_mode scan_in[*]} from
  test_outputs {scan_out[*]} to
}

# Report each group's worst path at each corner
set report [open $::env(PORT_REPORT) w]
puts $report [format "# Worst port paths, %s, mode %s (slack in ns)" $::env(PORT_DB) $mode]
puts $report [format "%-16s %-6s %-5s %9s  %s" group corner check slack endpoint]
foreach {label ports side} $groups {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        set line [format "%-16s %-6s %-5s %9s  %s" $label $corner $check none "no constrained path"]
      } else {
        set path [lindex $paths 0]
        set line [format "%-16s %-6s %-5s %9.3f  %s" $label $corner $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts $report $line
      puts "port_paths: $line"
    }
  }
}
close $report

# Keep the worst stream paths in full
set details [file rootname $::env(PORT_REPORT)]_stream.rpt
report_checks -path_delay max -scenes slow -from [get_ports {sym_valid sym_iq[*] sym_side[*]}] \
  -format full_clock_expanded -fields {slew cap} -digits 3 > $details
report_checks -path_delay max -scenes slow -to [get_ports sym_ready] \
  -format full_clock_expanded -fields {slew cap} -digits 3 >> $details
report_checks -path_delay max -scenes slow -to [get_ports {res_valid res_data[*]}] \
  -format full_clock_expanded -fields {slew cap} -digits 3 >> $details
puts "port_paths: wrote $::env(PORT_REPORT) and $details"
