# CLOCK SPACING RULE ON KEPT WIRES
# Clock tree synthesis gives most clock nets a non-default rule of double spacing (the CTS_NDR rules in the
# database). While the detailed router routes such a net it marks the shapes next to the pins as tapered and
# holds them only to the default spacing. The tapering is not stored in the database, and the router's reader
# does not rebuild it, so a routed clock net that is read back is checked at double spacing on every shape,
# its vias on the flip-flop pins included. The router then reports violations on clock nets that no edit
# touched. In an incremental route it may not rip up wired nets in its first three passes, so those passes
# (each a sweep over the whole die) cannot clear them, and the route ends only after later passes have
# rerouted the clock nets: on make leaf, 725 of the 843 nets with the rule were rerouted, and the route took
# 2.6 h for a change of a few nets.
#
# The incremental routes (the touch-up's, the leaf split's and the ECO levels') therefore take the rule off every
# net that keeps its wires for the duration of the detailed route, and put it back afterwards. A net that lost its
# wires keeps the rule and is routed with it. The price is that a new wire laid beside a kept clock wire is held to
# the default spacing, not the double one; the extraction and the sign-off timing see that coupling like any other.

# The shapes of a net's wires as a sorted list of segments, vias and patch anchors, without the rule entries, which the
# router drops when it writes back a net whose rule was lifted.
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $last ne $point} {
          lappend shapes [list segment $layer {*}[lsort [list $last $point]]]
        }
        set last $point
      } $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list via [[$decoder getTechVia] getName] $last]
      } $odb::dbWireDecoder_VIA {
        lappend shapes [list via [[$decoder getVia] getName] $last]
      } $odb::dbWireDecoder_RECT {
        lappend shapes [list patch $layer $last]
      }
  }
  $decoder -delete
  return [lsort -unique $shapes]
}

# Takes the rule off each net that has both a rule and wires. Returns a list of {net rule shapes}, to tell
# afterwards whether the router changed the net's wires.
proc eco_lift_kept_rules {} {
  set lifted {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lappend lifted [list $net $rule [eco_wire_shapes $wire]]
    $net setNonDefaultRule NULL
  }
  return $lifted
}

# Puts the rules back. Returns the number of those nets whose wires the router changed, which it then routed
# without their rule.
proc eco_restore_rules {lifted} {
  set changed 0
  foreach entry $lifted {
    lassign $entry net rule shapes
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    if {$wire eq "NULL" || [eco_wire_shapes $wire] ne $shapes} {
      incr changed
    }
  }
  return $changed
}

# The detailed route of an ECO (eco_route in flow/eco_edit.tcl) with the rules of kept nets lifted. Returns
# the numbers of nets lifted and of those whose wires changed.
proc eco_route_kept_rules {drc_report} {
  set lifted [eco_lift_kept_rules]
  puts "clock spacing rule lifted from [llength $lifted] nets that keep their wires"
  set failed [catch {eco_route $drc_report} message options]
  set changed [eco_restore_rules $lifted]
  puts "clock spacing rule restored on [llength $lifted] nets; the router changed the wires of $changed of them"
  if {$failed} {
    return -options $options $message
  }
  return "rule lifted [llength $lifted], wires changed $changed"
}
