# Extraction of a routed database in a session of its own
# Called by the eco stage with EXTRACT_DB and EXTRACT_SPEF set. The database
# is read, its cells renamed as the calling session renames them, extracted
# and never written.
source flow/settings.tcl
source flow/extract.tcl
read_db $::env(EXTRACT_DB)
rename_cells_apart_from_nets
extract_to $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
