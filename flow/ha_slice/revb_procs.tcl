# procedures of the rev B stage (revb.tcl) that its threshold stage (revb_swap.tcl) uses too

# the mode's constraints, then the rev B limits, whose other settings stand
proc read_revb_constraints {} {
  read_constraints
  uplevel #0 {read_sdc constraints/ha_slice.revb.sdc}
}

# placement of new and resized cells
# every other cell is locked, so that only the ECO's own cells move
proc place_changes {block placed} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      continue
    }
    lassign [dict get $placed $name] master location
    if {[$inst getPlacementStatus] eq "PLACED"
        && [[[ord::get_db] findMaster $master] getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set violations [check_placement -verbose]
  if {$violations > 0} {
    utl::error FLW 113 "$violations placement violations"
  }
}


# wires of the changed cells
# a net that touches an added, moved or newly shaped cell loses its wires, and a threshold twin keeps its footprint
# and pin shapes, so its wires stay. The global route then routes exactly the nets without wires, around the kept
# ones. Its layer adjustment is 0, because the kept wires already block their own tracks. With the 0.25 of the
# route stage on top of them, the changed nets of slice rev B run 2 came out at 1.69 times their pin boxes, against
# 1.09 for the kept nets.
proc changed_cells {block reference} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $reference $name]} {
      dict set changed $name $inst
      continue
    }
    lassign [dict get $reference $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
        || [regsub {_ASAP7_75t_[A-Z]+$} $master ""] ne [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]} {
      dict set changed $name $inst
    }
  }
  return $changed
}

proc route_changes {block reference} {
  set rerouted {}
  dict for {name inst} [changed_cells $block $reference] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  utl::info FLW 205 "[dict size $rerouted] nets routed again"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
  global_route -allow_congestion -congestion_report_file build/ha_slice_revb/logs/congestion.rpt
}


# kept wires over the ECO's cells
# rev A laid M2 wires over what was fill, and the ECO's cells are placed there. In the placement of slice rev B run
# 5, 2,980 of the 3,461 cells that the ECO added, moved or resized lay under 7,398 kept M2 segments of 4,699 nets,
# which took the cells' pin access. The route then stalled near 2,760 violations in the tracker's compare block
# (runs 3 and 4), or a kept flop's scan input next to a hold buffer lost its access point (DRT-1231, runs 3 to 5).
# Every signal net therefore loses its wires and is routed again on its guides, rev A's for a kept net and the new
# global route's for a changed one. A clock net keeps its wires unless they cross such a cell on M1 or M2, so that
# most of the frozen tree stays as routed.
proc destroy_kept_wires {block reference} {
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  dict for {name inst} [changed_cells $block $reference] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend boxes $x,[expr {[$box yMin] / $bin}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set signal 0
  set clock 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![crosses_boxes [$net getWire] $boxes $bin]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock
    } else {
      incr signal
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 214 "$signal signal nets and $clock clock nets more lose their wires and are routed on their guides"
}

# whether a wire has an M1 or M2 segment or an M1 via over one of the boxes
proc crosses_boxes {wire boxes bin} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  set crosses 0
  while {!$crosses && [odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin - 1}]} {$y <= $y1 / $bin} {incr y} {
          if {![dict exists $boxes $x,$y]} {
            continue
          }
          foreach box [dict get $boxes $x,$y] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set crosses 1
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $crosses
}

# detailed route
# the router can stop on a pin without an access point (DRT-1231) of a net that kept its wires, and that net then
# loses its wires. It can also stop on a net that it left broken (DRT-0206, slice rev B run 4), but it prints that
# net's name on standard output alone, so every signal wire goes then. The route is run again.
proc route_detail {block reference} {
  set route_arguments [list -output_drc build/ha_slice_revb/logs/route_drc.rpt -droute_end_iter 20 -verbose 1]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set nets {}
    if {[regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> instance term] && \
        [$block findInst $instance] ne "NULL"} {
      set net [[[$block findInst $instance] findITerm $term] getNet]
      utl::warn FLW 206 "$instance/$term has no access point, so [$net getName] is routed again"
      lappend nets $net
    }
    if {[regexp {DRT-0206} $log] && $attempt < 4} {
      utl::warn FLW 213 "the router left a net broken, so the kept wires over the changed cells are destroyed"
      destroy_kept_wires $block $reference
      continue
    }
    if {$attempt == 4 || ![llength $nets]} {
      error $message
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 160 "the slice has unrouted nets"
  }
}

