# Hand-off layout views and netlist
source flow/handoff_settings.tcl
read_revision
set top [[ord::get_db_block] getName]

# Write the abstract
# Every layer that the block uses is blocked over its whole extent, which
# leaves TopMetal2 to the top.
write_abstract_lef -bloat_occupied_layers $views/$revision.lef
puts "handoff: wrote $views/$revision.lef"

# Write the netlist and hold it to the revision's own
set netlist $::env(HANDOFF_NETLIST)
write_verilog $views/$revision.v
if {[catch {exec cmp -s $views/$revision.v $netlist}]} {
  error "handoff: $netlist differs from the netlist of $database"
}
puts "handoff: wrote $views/$revision.v, equal to $netlist"

# Copy the GDS and check its top cell
# The integrator finds the layout by the block's name, as in the LEF and
# Liberty.
set gds $::env(HANDOFF_GDS)
set cells [exec $::env(PYTHON_EXE) -c {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))
} $gds]
if {$cells ne $top} {
  error "handoff: $gds has the top cells '$cells', not $top"
}
file copy -force $gds $views/$revision.gds
puts "handoff: copied $gds to $views/$revision.gds (top cell $top)"
