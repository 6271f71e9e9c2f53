# scan_out at the end of a chain
# the RTL ties scan_out low, and synthesis drives the port from the tie cell through a buffer. Both go with their
# nets, walking back from the port, so that no netlist written later has a second driver on it.
proc connect_scan_out {block chain net} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver [$tied getFirstOutput]
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set source "NULL"
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set source [$iterm getNet]
        }
      }
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tied
    set tied $source
  }
  $scan_out connect $net
}
