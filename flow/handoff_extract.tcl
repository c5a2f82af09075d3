# Hand-off parasitics
source flow/handoff_settings.tcl
read_revision

# Extract the nominal values
set nominal $views/${revision}_nominal.spef
extract_to $nominal
set file [open $nominal]
set values [read $file]
close $file
file delete $nominal

# Write one SPEF a corner
# The corner's spread goes into the header's capacitance unit, as the flow
# reads it, so the values stay as extracted.
dict for {corner view} $corner_views {
  set scale [lindex $view 2]
  set count [regsub {\n\*C_UNIT 1 PF\n} $values "\n*C_UNIT $scale PF\n" scaled]
  if {$count != 1} {
    error "handoff: no '*C_UNIT 1 PF' line in the extracted SPEF"
  }
  set file [open $views/${revision}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "handoff: wrote $views/${revision}_$corner.spef with C_UNIT $scale PF"
}
