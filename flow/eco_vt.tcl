source [file dirname [info script]]/openroad.tcl

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# The kit's three flavours of each cell share one layout on every routing and cut layer; only the implant layers
# differ. A cell that changes flavour therefore keeps its place, pins and wires, and the route stays as it is. This
# stage times the routed database on its own extraction and changes flavours only: first in the clock tree, to
# bring core_clk's sinks into one window, then on the data paths, faster where setup misses and slower where hold
# misses. Nets are neither estimated nor rerouted, so every net keeps its extracted parasitics. VT_BASE is the
# stem of the routed database and its extraction, VT_OUT the stem of the database written.
set start [clock seconds]
set base $::env(VT_BASE)
set out $::env(VT_OUT)
read_db $base.odb
set block [ord::get_db_block]
set_parasitic_layers
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
set ::clock_tree_built 1
read_flow_constraints

# SETTINGS, in ps
# core_clk's spread over all its sinks is held to this at both corners (the project's limit is 80 ps).
set skew_target 72.0
# A port register stays within this of the registers' mean arrival at the slow and the fast corner; sign-off
# allows 44.4 ps (5% of the period) at every corner, the typical one included, which this stage does not load.
set port_target 40.0
# A register or SRAM clock pin over this slew at the slow corner gets a faster driver. Sign-off holds these pins
# to 60 ps at the typical corner; on 9_touch the one pin over it read 66.9 ps there and 75.5 ps at the slow corner.
set clock_slew_target 62.0
# A net inside the tree over this slew at the slow corner also gets a faster driver: on 9_touch the clock gates of
# banks 0 and 3 drive 100 um nets at 211 and 187 ps, and their branches form the tree's late end.
set tree_slew_target 130.0
# Setup and hold are mended past the SDC's uncertainty by these margins. A hold swap is undone when it leaves
# setup through the cell under the setup margin.
set setup_margin 8.0
set hold_margin 4.0
# Where no cell on a hold path can slow down within the setup margin, a swap that leaves setup through the cell at
# this floor is taken. On 9_touch the tree's swaps left two scan hops from the export unit into bank 3 (QN straight
# to SI, no cell between) under hold at the slow corner, and only their launching registers can slow down.
set setup_floor 2.0

set report $report_dir/[file tail $out]_vt.txt
set handle [open $report w]
puts $handle "Threshold-voltage swaps on [file tail $base], extracted parasitics, flow constraints"
close $handle
proc note {text} {
  global report
  puts $text
  set handle [open $report a]
  puts $handle $text
  close $handle
}

# FLAVOURS
# From slow to fast; a swap moves one step.
set flavors {R L SL}
proc vt_split {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
    return {}
  }
  return [list $stem $flavor]
}

# Pin and obstruction shapes on every layer but the implants.
proc vt_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[string match *VT* $layer]} continue
    lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The master one step faster (step 1) or slower (step -1), or "" when there is none with the same layout.
array set vt_next_cache {}
proc vt_next {master_name step} {
  global flavors vt_next_cache
  if {[info exists vt_next_cache($master_name,$step)]} {
    return $vt_next_cache($master_name,$step)
  }
  set result ""
  set split [vt_split $master_name]
  if {[llength $split]} {
    lassign $split stem flavor
    set index [expr {[lsearch -exact $flavors $flavor] + $step}]
    if {$index >= 0 && $index < [llength $flavors]} {
      set db [ord::get_db]
      set other [$db findMaster $stem[lindex $flavors $index]]
      set this [$db findMaster $master_name]
      if {$other ne "NULL" && [vt_shapes $this] eq [vt_shapes $other]} {
        set result [$other getName]
      }
    }
  }
  set vt_next_cache($master_name,$step) $result
  return $result
}

# Instances by their full name as the timer prints it; get_cells would read the brackets of a bus register's name
# as a pattern.
proc inst_named {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}
proc master_of {name} {
  return [get_property [inst_named $name] ref_name]
}

set swaps {}
proc vt_swap {name master_name} {
  global swaps
  set old [master_of $name]
  replace_cell [inst_named $name] $master_name
  lappend swaps [list $name $old $master_name]
}
proc vt_undo {name} {
  global swaps
  set last [lindex $swaps end]
  if {[lindex $last 0] ne $name} {
    error "undo of $name out of order"
  }
  replace_cell [inst_named $name] [lindex $last 1]
  set swaps [lrange $swaps 0 end-1]
}

proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc report_state {title} {
  note $title
  foreach {delay corner} {max slow max fast min fast min slow} {
    note [format "  %s worst slack %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [worst $delay $corner]]
  }
  foreach delay {max min} {
    set total 0.0
    set count 0
    foreach corner {slow fast} {
      foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $end slack]}]
        incr count
      }
    }
    note [format "  %s: %d endpoint misses over both corners, %.1f ps in all" [expr {$delay eq "max" ? "setup" : "hold"}] $count $total]
  }
}

# CLOCK TREE
# The tree: each clock net's driver, and the driver of the net at its clock input.
set tree_parent {}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} continue
  set parent ""
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set in_net [$term getNet]
    if {$in_net eq "NULL" || [$in_net getSigType] ne "CLOCK"} continue
    set in_driver [net_driver $in_net]
    if {$in_driver ne ""} {
      set parent [[$in_driver getInst] getName]
    }
  }
  dict set tree_parent [$inst getName] $parent
  lappend tree_cells [$inst getName]
}

# core_clk's sinks: {pin {slow fast leaf register}} with the arrival of ::clock_arrival, as the project's skew
# check measures it, in ps. Register clock pins and SRAM clock pins count; clock gates do not.
proc sink_arrivals {} {
  set sinks {}
  set latencies [::clock_arrival::latencies]
  dict for {pin corners} [dict get $latencies core_clk] {
    set net [$pin net]
    set leaf ""
    if {$net ne "NULL"} {
      set driver [net_driver [sta::sta_to_db_net $net]]
      if {$driver ne ""} {
        set leaf [[$driver getInst] getName]
      }
    }
    set register [expr {[[[$pin instance] cell] name] ni $::macro_masters}]
    dict set sinks [get_full_name $pin] [list [sta::time_sta_ui [dict get $corners slow]] \
      [sta::time_sta_ui [dict get $corners fast]] $leaf $register]
  }
  return $sinks
}

# Port registers: those that an input port reaches or that reach an output port, clocks aside.
set port_registers {}
set clock_ports {core_clk ts_clk}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
}
foreach port [all_outputs] {
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
}

# The figures the clock swaps work on: spread at each corner, each port register's worst distance from the mean of
# the registers, and the sum of all excesses over the targets, which the swaps bring down.
proc clock_figures {sinks} {
  global skew_target port_target port_registers
  set result {}
  set excess 0.0
  foreach {corner index} {slow 0 fast 1} {
    set times [lmap {pin values} $sinks {lindex $values $index}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set registers [lmap {pin values} $sinks {expr {[lindex $values 3] ? [lindex $values $index] : [continue]}}]
    set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    set port_off 0.0
    dict for {pin values} $sinks {
      if {![dict exists $port_registers [file dirname $pin]]} continue
      set port_off [expr {max($port_off, abs([lindex $values $index] - $mean))}]
    }
    dict set result $corner [list $low $high $mean $port_off]
    set excess [expr {$excess + max(0.0, $high - $low - $skew_target) + max(0.0, $port_off - $port_target)}]
  }
  dict set result excess $excess
  return $result
}
proc show_clock {title figures} {
  note $title
  foreach corner {slow fast} {
    lassign [dict get $figures $corner] low high mean port_off
    note [format "  %s: sinks %.1f to %.1f ps, spread %.1f ps; port registers at most %.1f ps from the mean %.1f ps" \
      $corner $low $high [expr {$high - $low}] $port_off $mean]
  }
}

# Clock pins that are still slow get a faster leaf driver before the tree is balanced, which never makes those
# drivers slower again.
set fast_leaves 0
set slew_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set worst_slew 0.0
  set limit $tree_slew_target
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $tree_parent [[$term getInst] getName]]} {
      set limit $clock_slew_target
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  if {$worst_slew <= $limit} continue
  set inst [$driver getInst]
  set faster [vt_next [[$inst getMaster] getName] 1]
  if {$faster ne ""} {
    vt_swap [$inst getName] $faster
    dict set slew_drivers [$inst getName] 1
    incr fast_leaves
    note [format "clock net %s: %.1f ps at the slow corner, %s made %s" [$net getName] $worst_slew [$inst getName] $faster]
  }
}

report_state "routed, before swaps"
set sinks [sink_arrivals]
set figures [clock_figures $sinks]
show_clock "core_clk before the tree's swaps" $figures

# Each step takes the sinks at either end of the window (and the port registers furthest from the mean) and walks
# up their paths. A cell whose whole subtree lies late may be made faster, one whose subtree lies early slower,
# where the subtree lies more than 5 ps from the other end; the first candidate, from the root down, that lowers
# the excess stays.
proc subtree_bounds {sinks} {
  global tree_parent
  set bounds {}
  dict for {pin values} $sinks {
    lassign $values slow fast cell
    while {$cell ne ""} {
      if {[dict exists $bounds $cell]} {
        lassign [dict get $bounds $cell] smin smax fmin fmax
        dict set bounds $cell [list [expr {min($smin, $slow)}] [expr {max($smax, $slow)}] [expr {min($fmin, $fast)}] [expr {max($fmax, $fast)}]]
      } else {
        dict set bounds $cell [list $slow $slow $fast $fast]
      }
      set cell [dict get $tree_parent $cell]
    }
  }
  return $bounds
}
proc ancestors {cell} {
  global tree_parent
  set chain {}
  while {$cell ne "" && [dict exists $tree_parent $cell]} {
    set chain [linsert $chain 0 $cell]
    set cell [dict get $tree_parent $cell]
  }
  return $chain
}

set tried {}
foreach name [dict keys $slew_drivers] {
  dict set tried $name,-1 1
}
set clock_swaps 0
for {set step 0} {$step < 120 && [dict get $figures excess] > 0.0} {incr step} {
  set bounds [subtree_bounds $sinks]
  lassign [dict get $figures slow] slow_low slow_high slow_mean
  lassign [dict get $figures fast] fast_low fast_high fast_mean
  set late {}
  set early {}
  foreach {index} {0 1} {
    set sorted [lsort -real -index 1 [lmap {pin values} $sinks {list $pin [lindex $values $index]}]]
    foreach entry [lrange $sorted end-4 end] { lappend late [lindex $entry 0] }
    foreach entry [lrange $sorted 0 4] { lappend early [lindex $entry 0] }
    set ports [lmap {pin values} $sinks {expr {[dict exists $::port_registers [file dirname $pin]] ? [list $pin [lindex $values $index]] : [continue]}}]
    set ports [lsort -real -index 1 $ports]
    foreach entry [lrange $ports end-2 end] { lappend late [lindex $entry 0] }
    foreach entry [lrange $ports 0 2] { lappend early [lindex $entry 0] }
  }
  set candidates {}
  foreach {group direction} [list $late 1 $early -1] {
    foreach pin $group {
      foreach cell [ancestors [lindex [dict get $sinks $pin] 2]] {
        if {[dict exists $tried $cell,$direction] || [lsearch -exact -index 0 $candidates $cell] >= 0} continue
        set master [master_of $cell]
        set next [vt_next $master $direction]
        if {$next eq ""} continue
        lassign [dict get $bounds $cell] smin smax fmin fmax
        if {$direction > 0 && ($smin < $slow_low + 5.0 || $fmin < $fast_low + 5.0)} continue
        if {$direction < 0 && ($smax > $slow_high - 5.0 || $fmax > $fast_high - 5.0)} continue
        lappend candidates [list $cell $next $direction]
      }
    }
  }
  set taken 0
  foreach candidate $candidates {
    lassign $candidate cell next direction
    vt_swap $cell $next
    set trial_sinks [sink_arrivals]
    set trial [clock_figures $trial_sinks]
    if {[dict get $trial excess] < [dict get $figures excess] - 0.2} {
      note [format "tree step %d: %s to %s, excess %.1f -> %.1f ps" $step $cell $next [dict get $figures excess] [dict get $trial excess]]
      set sinks $trial_sinks
      set figures $trial
      incr clock_swaps
      set taken 1
      break
    }
    vt_undo $cell
    dict set tried $cell,$direction 1
  }
  if {!$taken} break
}
show_clock "core_clk after the tree's swaps" $figures
report_state "after $fast_leaves leaf and $clock_swaps tree swaps"

# DATA PATHS
# The cells of a path, as {instance delay} of each arc that ends on a cell's output, the launching register's
# included; SRAMs and clock-tree cells are left alone. An input port's arc counts for no cell.
proc path_cells {path} {
  global tree_parent
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$pin in {"" NULL}} {
      set previous $arrival
      continue
    }
    set inst [$pin instance]
    if {$inst ne "NULL" && ![$pin is_top_level_port] && [$pin is_driver] && [$inst cell] ne "NULL"} {
      set name [get_full_name $inst]
      if {![dict exists $tree_parent $name] && [[$inst cell] name] ni $::macro_masters} {
        # A path that starts at a register's output gives no clock arrival before it: the register then counts
        # as the cell of least delay, the last choice.
        lappend cells [list $name [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

# Data slew: the driver of a pin over its slew limit goes one step faster, until no pin is over or the driver has no
# faster flavour; the hold passes leave those drivers alone. On the route of 9_touch a NAND2x1 drove 24 fF of wire to
# one pin, 344.5 ps against 320 ps at the slow corner: the touch-up's repair left it, since a larger cell would need
# a route of its own, and only this stage comes after.
set slew_fixed {}
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line in {"" "max slew"} || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "slew report line not understood: $line"
  }
  return [lsort -unique $pins]
}
proc slew_pass {} {
  global tree_parent slew_fixed
  set count 0
  set stuck {}
  for {set step 0} {$step < 200} {incr step} {
    set chosen ""
    foreach name [slew_violators] {
      if {[dict exists $stuck $name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "the slew report names $name, which the timer does not find"
      }
      set driver ""
      if {[$pin is_driver]} {
        set driver $pin
      } else {
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
          if {[$other is_driver]} {
            set driver $other
          }
        }
      }
      set faster ""
      if {$driver ne "" && [$driver instance] ne "NULL"} {
        set inst_name [get_full_name [$driver instance]]
        if {![dict exists $tree_parent $inst_name] && [master_of $inst_name] ni $::macro_masters} {
          set faster [vt_next [master_of $inst_name] 1]
        }
      }
      if {$faster eq ""} {
        dict set stuck $name 1
        continue
      }
      set chosen [list $inst_name $faster]
      break
    }
    if {$chosen eq ""} break
    vt_swap {*}$chosen
    dict set slew_fixed [lindex $chosen 0] 1
    incr count
  }
  note "slew: $count swaps, [dict size $stuck] pins left with no driver to change"
  return $count
}

# Setup: the worst path at the slow corner gets its slowest cell one step faster, until it meets the margin or
# has no cell left to change; such an endpoint is then left out. Cells slowed for hold are not made faster again.
set held {}
proc setup_pass {} {
  global setup_margin held
  set count 0
  set stuck {}
  for {set step 0} {$step < 3000} {incr step} {
    set path ""
    foreach candidate [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
      if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
        set path $candidate
        break
      }
    }
    if {$path eq ""} break
    set best ""
    set best_delay -1.0
    foreach entry [path_cells $path] {
      lassign $entry name delay
      if {[dict exists $held $name]} continue
      set faster [vt_next [master_of $name] 1]
      if {$faster ne "" && $delay > $best_delay} {
        set best [list $name $faster]
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      dict set stuck [get_full_name [get_property $path endpoint]] 1
      continue
    }
    vt_swap {*}$best
    incr count
  }
  note "setup: $count swaps, [dict size $stuck] endpoints left with no cell to change"
  return $count
}

# Hold: the worst path at either corner gets its fastest cell one step slower, unless setup through that cell then
# falls under the margin at the slow corner, or under the floor where no cell fits the margin. Where the path has
# no cell but its launching register (a scan hop from QN straight to SI), that register slows down whatever its
# setup, and the next setup pass mends its other paths.
proc hold_pass {} {
  global hold_margin setup_margin setup_floor held
  set count 0
  set refused {}
  set stuck {}
  for {set step 0} {$step < 3000} {incr step} {
    # A search frees the paths of the one before, so only names and figures are kept between the two corners.
    set chosen {}
    foreach corner {fast slow} {
      foreach candidate [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 50 \
          -endpoint_path_count 1 -slack_max $hold_margin] {
        set end [get_full_name [get_property $candidate endpoint]]
        if {![dict exists $stuck $end]} {
          set slack [get_property $candidate slack]
          if {![llength $chosen] || $slack < [lindex $chosen 2]} {
            set chosen [list $corner $end $slack]
          }
          break
        }
      }
    }
    if {![llength $chosen]} break
    lassign $chosen corner end
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports $end]
    }
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $to -sort_by_slack] 0]
    set entries [lsort -real -decreasing -index 1 [path_cells $path]]
    set floors [list $setup_margin $setup_floor]
    if {[llength $entries] == 1} {
      lappend floors -1e9
    }
    set taken 0
    foreach floor $floors {
      foreach entry $entries {
        lassign $entry name delay
        if {[dict exists $refused $name,$floor] || [dict exists $::slew_fixed $name]} continue
        set slower [vt_next [master_of $name] -1]
        if {$slower eq ""} continue
        vt_swap $name $slower
        set setup_ok 1
        foreach pin [get_pins -of_objects [inst_named $name] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $floor} {
            set setup_ok 0
          }
        }
        if {$setup_ok} {
          dict set held $name 1
          incr count
          set taken 1
          break
        }
        vt_undo $name
        dict set refused $name,$floor 1
      }
      if {$taken} break
    }
    if {!$taken} {
      dict set stuck $end 1
    }
  }
  note "hold: $count swaps, [dict size $stuck] endpoints left with no cell to change"
  return $count
}

slew_pass
report_state "after the slew swaps"
setup_pass
report_state "after the setup swaps"
for {set round 1} {$round <= 3} {incr round} {
  hold_pass
  report_state "after hold round $round"
  if {[worst max slow] >= $setup_margin - 0.5} break
  setup_pass
  report_state "after setup round $round"
}
show_clock "core_clk at the end" [clock_figures [sink_arrivals]]

# SUMMARY AND VIEWS
set counts {}
foreach swap $swaps {
  lassign $swap name old new
  set key "[lindex [vt_split $old] 1] to [lindex [vt_split $new] 1]"
  dict incr counts $key
}
set final {}
foreach swap $swaps {
  lassign $swap name old new
  if {[dict exists $final $name]} {
    set old [lindex [dict get $final $name] 0]
  }
  dict set final $name [list $old $new]
}
set final [dict filter $final script {name pair} {expr {[lindex $pair 0] ne [lindex $pair 1]}}]
note "swaps made, counting repeats: [llength $swaps] ([join [lmap {key count} $counts {string cat $count " " $key}] {, }])"
note "cells whose flavour changed: [dict size $final]"
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set violations [utl::redirectStringEnd]
note "electrical violators at either corner:\n[string trim $violations]"
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 10 -format end -digits 1 >> $report
set handle [open $report a]
puts $handle "\nChanged cells (instance, flavour before, after):"
foreach {name pair} $final {
  puts $handle "$name [join $pair { }]"
}
close $handle

if {![info exists ::env(VT_PLAN_ONLY)]} {
  write_db $out.odb
  write_def $out.def
  write_verilog $out.v
}
note [format "vt stage: %d s" [expr {[clock seconds] - $start}]]
