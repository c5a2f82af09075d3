# Hand-off timing view
source flow/handoff_settings.tcl
set corner $::env(HANDOFF_CORNER)

# Read the corner's views, the database and its parasitics
# Only this corner is loaded, because with several corners loaded a timing
# model gets the slow corner's clock-to-output at the fast corner too.
read_corner_liberty $corner
read_revision
read_spef $views/${revision}_$corner.spef

# Read the mode's constraints without the input drivers (constraints/common.tcl)
set ::writing_timing_view 1
set mode [read_mode_sdc $::env(HANDOFF_MODE_SDC)]

# Write the timing model
set library $views/${revision}_${mode}_$corner.lib
write_timing_model -library_name ${revision}_${mode}_$corner $library
puts "handoff: wrote $library"
