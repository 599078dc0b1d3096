# REBUFFER CHAINS
# repair_timing can string dozens of single-fanout rebuffer cells along one branch of a net and
# then miss setup on the paths that they lengthen (hub_ref, -0.40 ns behind 30 of them). Every
# rebuffer cell that drives or is driven by another one is removed. The repair that follows takes
# no buffering moves, so that it cannot build the chains again.
proc remove_rebuffer_chains { } {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if { ![string match *rebuffer* [$inst getName]] } {
      continue
    }
    set linked 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver != "NULL" && [string match *rebuffer* [[$driver getInst] getName]] } {
      set linked 1
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if { [$load isInputSignal] && [string match *rebuffer* [[$load getInst] getName]] } {
        set linked 1
      }
    }
    if { $linked } {
      lappend chained [$inst getName]
    }
  }
  utl::info FLW 951 "[llength $chained] rebuffer cells in chains"
  # remove_buffers with no names strips every buffer, the clock tree too.
  if { [llength $chained] > 0 } {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

proc repair_without_buffering { parasitics } {
  estimate_parasitics $parasitics
  repair_timing_helper -setup -skip_buffering
  repair_timing_helper -hold
}
