source flow/djembe_ha/load.tcl
load_stage build/djembe_ha/8_fill.odb

# supply pins
# the tree stage sets its latency lines and trim buffers do-not-touch, and global_connect leaves the pins of a
# do-not-touch cell as they are: in top route run 15, 49 clock_line and 204 clock_trim buffers had their VDD and VSS
# pins on no net, though their rails joined the grid. Such cells are released for the connection and held again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend held $inst
        $inst setDoNotTouch 0
        break
      }
    }
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
utl::info FLW 161 "[llength $held] do-not-touch cells connected to the supplies, $open supply pins left on no net"
if {$open > 0} {
  utl::error FLW 162 "$open supply pins are on no net"
}

# net names
# a net that shares its name with an instance is renamed, because a Verilog module cannot hold both and the sign-off
# checks read the final netlist. The placement stage named each OR2 pair's output net after the pair.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 153 "$renamed nets renamed apart from instances"

# database, layout and netlist
# written before extraction, which drops the router's patches. The DEF goes where the platform's GDS merge reads it.
write_db build/djembe_ha/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/djembe_ha/final.v

# extracted timing
# the kit has one set of extraction rules, so the files of the three corners are alike. The constraints are read
# after the parasitics, so that the port budgets count from the routed clock arrivals.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {ss tt ff} {
  write_spef build/djembe_ha/final_$corner.spef
}
read_spef -corner slow build/djembe_ha/final_ss.spef
read_spef -corner fast build/djembe_ha/final_ff.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# reports
report_stage
report_clock_arrivals
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
