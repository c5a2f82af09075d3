# Hand-off settings
source flow/settings.tcl
source flow/extract.tcl

set revision $::env(HANDOFF_REVISION)
set database $::env(HANDOFF_DB)
set views $::env(HANDOFF_OUT)
file mkdir $views

# Corners of the views
# Each corner names its cell Liberty, the SRAMs' Liberty corner and the
# capacitance scale of its SPEF. The slow and fast scales are the maximum and
# minimum RC corners of the flow's extraction (flow/extract.tcl), and the
# SRAMs' -55 C view stands in at the fast corner as in the flow.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# Read one corner's Liberty
# Without a corner name the views go to the session's only corner.
proc read_corner_liberty {corner {scene ""}} {
  global kit macros corner_views
  lassign [dict get $corner_views $corner] cell_lib macro_corner
  set files [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
  foreach macro $macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# Read the database with its cells renamed as for extraction
proc read_revision {} {
  global database
  read_db $database
  rename_cells_apart_from_nets
  puts "handoff: read $database"
}

# Read a mode's constraints, failing on any warning
# The mode's name is the file's name. A constraint that names nothing only
# warns in OpenSTA, so every warning that reading the file prints stops the
# session, as in the flow's own read_constraints.
proc read_mode_sdc {sdc} {
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $messages]
  foreach warning $warnings {
    puts "handoff: constraint error: $warning"
  }
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] unmatched or faulty constraints"
  }
  puts "handoff: read $sdc without warnings"
  return [file rootname [file tail $sdc]]
}
