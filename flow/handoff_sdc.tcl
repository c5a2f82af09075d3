# Hand-off constraints of one mode
source flow/handoff_settings.tcl

# Read every corner's views, the database and its parasitics
# Port budgets count from the register nearest the mean clock arrival. With
# every corner loaded, one register is chosen for all of them.
define_corners {*}[dict keys $corner_views]
foreach corner [dict keys $corner_views] {
  read_corner_liberty $corner $corner
}
read_revision
foreach corner [dict keys $corner_views] {
  read_spef -corner $corner $views/${revision}_$corner.spef
}

# Read the mode's constraints with the input drivers
set source_sdc $::env(HANDOFF_MODE_SDC)
set mode [read_mode_sdc $source_sdc]

# Write the constraints as plain SDC
# The written file names the chosen registers as reference pins, so it reads
# without the project's scripts.
set sdc $views/${revision}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
set file [open $sdc]
set written [read $file]
close $file
set file [open $sdc w]
puts $file "# $revision, mode $mode, written by flow/handoff_sdc.tcl from $source_sdc"
puts $file "# The reason for each exception is given beside it in $source_sdc and the files that it sources."
puts -nonewline $file $written
close $file
puts "handoff: wrote $sdc"
