# Scan flop replacement
source flow/settings.tcl

# Read the netlist
read_corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/synth/$top.v
link_design $top
read_constraints func

# Count registers before replacement
proc count_registers {} {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master]} {
      incr scan
    } elseif {[regexp {^sg13g2_df} $master]} {
      incr plain
    }
  }
  return [list $plain $scan]
}
lassign [count_registers] plain scan
puts "scan: $plain plain and $scan scan flops before replacement"

# Replace every flop by its scan equivalent
# This runs before the power grid, which makes scan_replace crash on this kit.
# Chains are stitched after global placement, by location: eight chains, chain 0
# for the ring_clk registers and chains 1 to 7 for clk_core, never ending on a
# synchronizer's first stage.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

lassign [count_registers] plain scan
puts "scan: $plain plain and $scan scan flops after replacement"

# Hold each scan flop in place until the chains are stitched
# The scan enable reaches every flop now, so its buffer tree is placed with
# the design, and each scan input takes the flop's own output, which loads Q
# as a chain will. Stitching later moves only the scan inputs.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_hold"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $output
  incr held
}
puts "scan: $held scan flops take scan_en and hold their own output"
if {$plain > 0} {
  error "scan: $plain flops have no scan equivalent"
}

# Write the database
write_db $build/scan/scan.odb
puts "scan: wrote $build/scan/scan.odb"
