# Power grid
source flow/settings.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
# The SRAMs' periphery and array supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the block grid
# Metal1 rails, Metal5 stripes across and TopMetal1 stripes up, which are the
# block pins. TopMetal2 stays free for the chip grid.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 2.0 -spacing 2.0 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid block -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 stripes
# A macro of the south row keeps a band of 75 Metal5 tracks over its middle
# free of stripes, so its stripes come in two sets, below and above the band.
set stripe_width 2.0
set stripe_spacing 2.0
set stripe_pitch 12.0
set band_half [expr {75 * 0.42 / 2 + 2.0}]
foreach inst [macro_instances] {
  set name [$inst getName]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  define_pdn_grid -name $name -macro -instances $name -grid_over_boundary
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {$height / 2 - $band_half}]
    set band_high [expr {$height / 2 + $band_half}]
    set pair [expr {2 * $stripe_width + $stripe_spacing}]
    set below [expr {max(1, int(($band_low - 1.0 - $pair) / $stripe_pitch) + 1)}]
    set above [expr {max(1, int(($height - $band_high - 1.0 - $pair) / $stripe_pitch) + 1)}]
    add_pdn_stripe -grid $name -layer Metal5 -width $stripe_width -spacing $stripe_spacing \
      -pitch $stripe_pitch -offset 1.0 -number_of_straps $below
    add_pdn_stripe -grid $name -layer Metal5 -width $stripe_width -spacing $stripe_spacing \
      -pitch $stripe_pitch -offset [expr {$band_high + 1.0}] -number_of_straps $above
    puts [format "pdn: %s gets %d stripe pairs below and %d above its reserved band" $name $below $above]
  } else {
    add_pdn_stripe -grid $name -layer Metal5 -width $stripe_width -spacing $stripe_spacing \
      -pitch $stripe_pitch -offset 1.0
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
pdngen

# Write the database
write_db $build/pdn/pdn.odb
puts "pdn: wrote $build/pdn/pdn.odb"
