# EDITS ON A ROUTED DATABASE
# Shared by the post-route repair and the functional ECOs. A snapshot keeps every instance's master and place, so
# that the cells an edit adds, resizes or moves can be found afterwards.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc eco_changed {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $snapshot $name] &&
        [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    lappend changed $inst
  }
  return $changed
}

# Changed cells by kind: added, resized and moved.
proc eco_change_counts {snapshot changed} {
  set counts {added 0 resized 0 moved 0}
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      dict incr counts resized
    } else {
      dict incr counts moved
    }
  }
  return $counts
}

proc grown_box {inst margin} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc instances_near {insts margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set boxes [lmap inst $insts {grown_box $inst $margin}]
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach grown $boxes {
      lassign $grown x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend near $inst
        break
      }
    }
  }
  return $near
}

# Fill is taken out only around the edit. Taking all of it out and filling again puts decaps under routed wires
# everywhere, and the router then spends its passes on the whole block.
proc eco_clear_fill {insts margin_um} {
  set removed 0
  foreach inst [instances_near $insts $margin_um] {
    if {[is_fill $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Only the new and changed cells move: everything else, fill included, is locked while they are legalized.
proc eco_legalize {snapshot} {
  set locked {}
  set changed [eco_changed $snapshot]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # A site kept free on each side of a moved cell leaves its neighbours' pins reachable. An ECO route once stopped
  # two hours in on a flop's scan input (DRT-1231) beside the new hold buffers.
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a changed cell or on a cell beside it are removed, so that the router connects them
# afresh, including the pins whose access the new neighbours change.
proc eco_unroute {insts margin_um} {
  set nets {}
  foreach inst [instances_near $insts $margin_um] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# A net with two or more pins and no wire must have a global route before the detailed route, which leaves a net
# without one unrouted and says so only at its end. Run after the incremental global route ends, this stops the
# stage at once instead, naming the nets.
proc eco_check_global_routes {} {
  set missing {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] nets without a wire have no global route: [join [lrange $missing 0 19] {, }]"
  }
  puts "every net without a wire has a global route"
}

# After the detailed route every net with two or more pins has a wire. If not, the nets are named in the log and the
# database is written beside the stage's views as <stem>_unrouted.odb, so that the cause can be read without
# routing again.
proc eco_check_routed {stem} {
  if {[design_is_routed -verbose]} {
    return
  }
  write_db ${stem}_unrouted.odb
  error "some nets are not routed (named above as ODB-0232); the database is in ${stem}_unrouted.odb"
}

# Decaps carry M1 shapes, which can sit too close to the pads of vias that the router already dropped on their new
# neighbours' pins, so the gaps an edit leaves get plain filler.
proc eco_fill_cells {} {
  set cells {}
  foreach flavor {L R SL} {
    foreach cell {FILLER FILLERxp5} {
      lappend cells ${cell}_ASAP7_75t_$flavor
    }
  }
  return $cells
}

# The router can stop on a pin that has no access point (DRT-1231) on a net the edit did not touch. The wires of the
# nets it names are then removed too, and the route runs again, at most three times.
proc eco_route {drc_report} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    set block [ord::get_db_block]
    set count 0
    foreach {- pin} $pins {
      # The message escapes brackets as the database's names do, so the name is looked up as printed first.
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      foreach other [instances_near [list $inst] 2.0] {
        foreach term [$other getITerms] {
          set net [$term getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
          }
        }
      }
    }
    puts "detailed route attempt $attempt stopped on DRT-1231; wires of $count nets around [expr {[llength $pins] / 2}] pins removed"
  }
  error "detailed route still stops on DRT-1231 after three attempts"
}
