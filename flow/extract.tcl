# Extraction of the detailed routes, shared by the eco and final stages
# Extraction orders each net's wires again and drops the detailed router's
# patches, so a database is written before it is extracted, and the eco
# stage extracts in a session of its own (flow/extract_spef.tcl) and keeps
# routing on the database as the router wrote it.

# Rename cells that share a net's name
# The database allows a cell and a net of one name, which a Verilog netlist
# and a SPEF file do not: reading an extracted SPEF back took the reset
# tree's internal nodes (rst_core_sync_n_tree145:10) for pins of the cell of
# that name. Every session that extracts or reads a SPEF renames them alike.
proc rename_cells_apart_from_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_cell"
      incr renamed
    }
  }
  puts "extract: $renamed cells renamed apart from their nets"
}

# Via resistance from the kit's technology LEF
# The platform's RC script sets 2 ohm for Via1 to
# Via4, a tenth of the 20 ohm that the kit's technology LEF gives each cut.
# The extraction here takes the LEF's figures, cut layer by cut layer.
proc kit_via_resistance {} {
  global tech_lef
  set tech [ord::get_db_tech]
  set file [open $tech_lef]
  set layer ""
  set type ""
  set set {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      lappend set $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $file
  if {[llength $set] < 10} {
    error "extract: found cut resistances for [expr {[llength $set] / 2}] layers in $tech_lef"
  }
  puts "extract: cut resistances from the technology LEF (ohm): $set"
}

# Extract the routed nets and read the result for both corners
# One extraction with the platform's rules gives nominal values. The slow
# corner reads them with 12% more capacitance and the fast one with 12%
# less, the maximum and minimum RC corners against which sign-off times
# them (its SPEF files of the sign-off run of commit f67b89d carry C_UNIT
# 1.12 PF and 0.88 PF). The spread goes into the SPEF header's unit, so the
# values themselves stay as extracted.
proc extract_to {spef} {
  global platform
  kit_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
}

proc read_corner_spefs {spef} {
  set file [open $spef]
  set nominal [read $file]
  close $file
  set base [file rootname $spef]
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set count [regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]
    if {$count != 1} {
      error "extract: no '*C_UNIT 1 PF' line in $spef"
    }
    set file [open ${base}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner ${base}_$corner.spef
  }
  puts "extract: read $spef with its capacitance times 1.12 for the slow corner, 1.0 for the typical and 0.88 for the fast one"
}

# Extract in a session of its own and read the result
proc extract_elsewhere {odb spef} {
  set log [file rootname $spef]_extract.log
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_init -no_splash -exit flow/extract_spef.tcl > $log 2>@1} message]} {
    error "extract: extraction of $odb failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "extract: extraction of $odb wrote no $spef, see $log"
  }
  read_corner_spefs $spef
}
