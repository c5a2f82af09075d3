# Rebuffer chains
# repair_timing strings single-load rebuffers on side paths and then keeps them
# on the critical one. A rebuffer goes when its driver or its one load is a
# rebuffer. remove_buffers with no names would strip every buffer, the clock
# tree too, so it is only called with a list.
proc remove_rebuffer_chains {stage} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {($driver ne "NULL" && [string match rebuffer* [$driver getName]]) \
        || ([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])} {
      lappend chained [$inst getName]
    }
  }
  puts "$stage: [llength $chained] rebuffers in chains removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
