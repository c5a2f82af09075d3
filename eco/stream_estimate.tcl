# Stream wire delay estimate
source flow/settings.tcl
set out $::env(ECO_BUILD)/estimate
file mkdir $out

# Take the wire figures of Metal5 from the extraction rules
# At 0.2 um width the rules give 0.44 ohm/um. With neighbours on both sides at
# the 0.42 um pitch, coupling (0.118 fF/um a side) and ground give about
# 0.25 fF/um, and the slow corner reads 12% more.
set metal5_ohm_per_um 0.44
set metal5_ff_per_um [expr {0.25 * 1.12}]

# Set the planned chains
# An input runs from the east pin through a repeater in the south-east
# corner and one in the channel between u_decision2 and u_decision3 to its
# old port cells, and sym_ready from its register through one more beside the
# old pins. The tail behind the old pins (hold delay cell, input buffer and
# its 54 fF load) is as in the base layout. Positions are x in um.
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pin_x 3270.0
set corner_x 2900.0
set channel_x 1890.0
set hold_x 880.0
set ready_x 925.0

# Write the netlist
set netlist $out/stream_estimate.v
set file [open $netlist w]
puts $file "module stream_estimate (input clk, [join [lmap buffer $buffers {string cat "input in_$buffer, output ready_$buffer"}] {, }]);"
foreach buffer $buffers {
  puts $file "  wire ${buffer}_n1, ${buffer}_n2, ${buffer}_n3, ${buffer}_n4, ${buffer}_q, ${buffer}_r1, ${buffer}_r2, ${buffer}_r3, ${buffer}_r4;"
  puts $file "  $buffer ${buffer}_corner (.A(in_$buffer), .X(${buffer}_n1));"
  puts $file "  $buffer ${buffer}_channel (.A(${buffer}_n1), .X(${buffer}_n2));"
  puts $file "  sg13g2_dlygate4sd3_1 ${buffer}_hold (.A(${buffer}_n2), .X(${buffer}_n3));"
  puts $file "  sg13g2_buf_1 ${buffer}_input (.A(${buffer}_n3), .X(${buffer}_n4));"
  puts $file "  sg13g2_dfrbpq_1 ${buffer}_port (.CLK(clk), .D(${buffer}_n4), .RESET_B(1'b1), .Q(${buffer}_q));"
  puts $file "  sg13g2_buf_1 ${buffer}_output (.A(${buffer}_q), .X(${buffer}_r1));"
  puts $file "  $buffer ${buffer}_ready_old (.A(${buffer}_r1), .X(${buffer}_r2));"
  puts $file "  $buffer ${buffer}_ready_channel (.A(${buffer}_r2), .X(${buffer}_r3));"
  puts $file "  $buffer ${buffer}_ready_corner (.A(${buffer}_r3), .X(ready_$buffer));"
}
puts $file "endmodule"
close $file

# Build a strip of the block's south row
read_lef $tech_lef
read_lef $cell_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design stream_estimate
initialize_floorplan -site CoreSite -die_area {0 0 3280 60} -core_area {0 3.78 3280 56.7}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
proc put {name x row} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu / 480) * 480}] [expr {round((3.78 + $row * 3.78) * $dbu)}]
  $inst setPlacementStatus PLACED
}
set row 0
foreach buffer $buffers {
  put ${buffer}_corner $corner_x $row
  put ${buffer}_channel $channel_x $row
  put ${buffer}_hold $hold_x $row
  put ${buffer}_input [expr {$hold_x + 2}] $row
  # The input buffer's 54 fF load in the base layout is its wire to the register
  put ${buffer}_port [expr {$hold_x + 120}] $row
  put ${buffer}_output [expr {$ready_x - 5}] [expr {$row + 1}]
  put ${buffer}_ready_old $ready_x [expr {$row + 1}]
  put ${buffer}_ready_channel $channel_x [expr {$row + 1}]
  put ${buffer}_ready_corner $corner_x [expr {$row + 1}]
  place_pin -pin_name in_$buffer -layer Metal3 -location [list $pin_x [expr {5.0 + 4 * $row}]] -pin_size {0.5 0.2} -force_to_die_boundary
  place_pin -pin_name ready_$buffer -layer Metal3 -location [list $pin_x [expr {7.0 + 4 * $row}]] -pin_size {0.5 0.2} -force_to_die_boundary
  incr row 2
}
place_pin -pin_name clk -layer Metal3 -location {0 30} -pin_size {0.5 0.2} -force_to_die_boundary

# Constrain as the east revision does
create_clock -name clk_core -period 7.30 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports in_*]
set_load 0.020 [get_ports ready_*]
set_input_delay -clock clk_core 0.0 [get_ports in_*]
set_output_delay -clock clk_core 0.0 [get_ports ready_*]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Estimate the wires on Metal5
set_layer_rc -layer Metal5 -resistance [expr {$metal5_ohm_per_um / 1000.0}] -capacitance [expr {$metal5_ff_per_um / 1000.0}]
set_wire_rc -signal -layer Metal5
estimate_parasitics -placement
proc arrival_at {from pin} {
  set path [lindex [find_timing_paths -from $from -through $pin -path_delay max] 0]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [get_property $point arrival]
    }
  }
  error "estimate: no path from [get_full_name $from] through [get_full_name $pin]"
}
foreach buffer $buffers {
  set hold_in [arrival_at [get_ports in_$buffer] [get_pins ${buffer}_hold/A]]
  set input [arrival_at [get_ports in_$buffer] [get_pins ${buffer}_port/D]]
  set clock [get_pins ${buffer}_port/CLK]
  set ready_q [arrival_at $clock [get_pins ${buffer}_output/A]]
  set ready_old [arrival_at $clock [get_pins ${buffer}_ready_old/A]]
  set ready_pin [arrival_at $clock [get_ports ready_$buffer]]
  puts [format "estimate: %-12s input pin to hold cell %.3f ns, to register D %.3f ns; sym_ready register Q to pin %.3f ns, to the first repeater %.3f ns" \
    $buffer $hold_in $input [expr {$ready_pin - $ready_q}] [expr {$ready_old - $ready_q}]]
}
report_checks -from [get_ports in_sg13g2_buf_4] -to [get_pins sg13g2_buf_4_port/D] -fields {slew cap} -digits 3 > $out/input_buf_4.rpt
report_checks -from [get_pins sg13g2_buf_4_port/CLK] -to [get_ports ready_sg13g2_buf_4] -fields {slew cap} -digits 3 > $out/ready_buf_4.rpt
puts "estimate: reports in $out"
