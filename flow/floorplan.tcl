source [file dirname [info script]]/openroad.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_flow_constraints
set_parasitic_layers

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt as its scan twin under the same name.
# Doing it before the core is sized keeps the utilization honest. The chains are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan flops swapped: $swapped"

# Gates that synthesis made from enables have SE tied low. Drive it from scan_en so they pass the clock while shifting.
set gates_released 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set select [$inst findITerm SE]
  set driver [net_driver [$select getNet]]
  if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $select disconnect
  $select connect $scan_enable
  incr gates_released
}
puts "Inferred clock gates moved to scan_en: $gates_released"

# Some enables fold to a constant 1 only in logic mapping. Such a gate never stops the clock, and OpenSTA passes
# no edge through it, so its flops take the clock directly and the gate goes.
set gates_removed 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set driver [net_driver [[$inst findITerm ENA] getNet]]
  if {$driver eq "" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach term [$gated_net getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $clock_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  incr gates_removed
}
puts "Clock gates with a constant enable removed: $gates_removed"

# CORE OUTLINE
# The core is a 2:1 rectangle on the row and site grid, 473 rows by 4,730 sites. It was sized at RTL freeze
# for 46% utilization of cells and macros and is fixed since, because the outline is one of the limits. RTL
# changes after the freeze move the utilization instead.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set core_height [expr {$row_height * 473}]
set core_width [expr {$site_width * 4730}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Core %.2f x %.2f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]

# MACRO PLACEMENT
# Positions count from the core origin and are put on the row and site grid. A channel between two macros is
# either under 1 um (back to back, no pins facing) or at least 14 um, which leaves tapped rows and routing room.
set channel 14.0
set abut 0.54
proc row_above {y} {
  global row_height
  return [expr {$row_height * ceil($y / $row_height - 1e-6)}]
}
proc put_macro {inst x y orientation} {
  global margin row_height site_width
  set x [expr {$margin + $site_width * round($x / $site_width)}]
  set y [expr {$margin + $row_height * floor($y / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macros are found by master, the bank macros and histograms told apart by instance name, and each is numbered by
# the first index in its name.
set banks_byte {}
set banks_packet {}
set snapshots {}
set histograms {}
set link_status {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> index]} {
    error "macro $name carries no unit index"
  }
  switch -glob -- "$master $name" {
    "fakeregfile_128x64 *u_bank*byte*" { dict set banks_byte $index $inst }
    "fakeregfile_128x64 *u_bank*" { dict set banks_packet $index $inst }
    "fakeregfile_128x64 *u_hist*" { dict set histograms $index $inst }
    "fakeregfile_64x64 *" { dict set link_status $index $inst }
    "fakeram_256x64 *" { dict set snapshots $index $inst }
    default { error "macro $name ($master) belongs to no unit of the floorplan" }
  }
}
foreach {unit found} [list byte $banks_byte packet $banks_packet snapshot $snapshots histogram $histograms "link status" $link_status] {
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
    error "expected $unit macros 0 to 3, found [dict keys $found]"
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size [dict get $banks_byte 0]] regfile_width regfile_height
lassign [macro_size [dict get $snapshots 0]] snapshot_width snapshot_height
lassign [macro_size [dict get $link_status 0]] status_width status_height

# South band, west half: histogram macros in two facing pairs, with their logic in the channels between them.
set histogram_x [list 0.0 \
  [expr {$regfile_width + $channel}] \
  [expr {2 * $regfile_width + $channel + $abut}] \
  [expr {3 * $regfile_width + 2 * $channel + $abut}]]
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
  put_macro [dict get $histograms $index] [lindex $histogram_x $index] 0.0 $orientation
}
set histogram_top $regfile_height

# Middle band: lane inputs and crossbar at the west edge over the histograms, banks 0 to 3 west to east, export
# and management at the east edge. A bank's byte macro (mirrored) faces its packet macro across the bank logic, and
# the packet macro sits on the snapshot store at the east end. The next bank's byte macro stands back to back with
# that packet macro.
set west_width [expr {[lindex $histogram_x 3] + $regfile_width + $channel}]
set east_width [expr {0.10 * $core_width}]
set bank_pitch [expr {($core_width - $west_width - $east_width) / 4.0}]
set packet_y [row_above [expr {$snapshot_height + $abut}]]
foreach bank {0 1 2 3} {
  set bank_west [expr {$west_width + $bank * $bank_pitch}]
  set bank_east [expr {$bank_west + $bank_pitch - $abut}]
  put_macro [dict get $banks_byte $bank] $bank_west $packet_y MY
  put_macro [dict get $snapshots $bank] [expr {$bank_east - $snapshot_width}] 0.0 R0
  put_macro [dict get $banks_packet $bank] [expr {$bank_east - $regfile_width}] $packet_y R0
}

# North band: each link-status macro against the north edge, a channel short of the east end of its group's pin
# span, pins west, so the pre-counters sit under the group's pulse pins.
set group_span [expr {$core_width / 4.0}]
foreach group {0 1 2 3} {
  set x [expr {($group + 1) * $group_span - $status_width - $channel}]
  put_macro [dict get $link_status $group] $x [expr {$core_height - $status_height}] R0
}

# Every pair of macros, and every macro and the core edge, must leave a channel under 1 um or of 14 um and more.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set channel_faults {}
foreach first $macros {
  lassign [box_um [$first getBBox]] ax0 ay0 ax1 ay1
  if {$ax0 < $core_x0 - 1e-6 || $ay0 < $core_y0 - 1e-6 || $ax1 > $core_x1 + 1e-6 || $ay1 > $core_y1 + 1e-6} {
    lappend channel_faults "[$first getName] lies outside the core"
  }
  foreach gap [list [expr {$ax0 - $core_x0}] [expr {$ay0 - $core_y0}] [expr {$core_x1 - $ax1}] [expr {$core_y1 - $ay1}]] {
    if {$gap >= 1.0 && $gap < $channel - 0.005} {
      lappend channel_faults [format "%s is %.2f um from the core edge" [$first getName] $gap]
    }
  }
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [box_um [$second getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend channel_faults "[$first getName] overlaps [$second getName]"
    } elseif {$gap_y < 0 && $gap_x >= 1.0 && $gap_x < $channel - 0.005} {
      lappend channel_faults [format "%s and %s leave %.2f um across" [$first getName] [$second getName] $gap_x]
    } elseif {$gap_x < 0 && $gap_y >= 1.0 && $gap_y < $channel - 0.005} {
      lappend channel_faults [format "%s and %s leave %.2f um between" [$first getName] [$second getName] $gap_y]
    }
  }
}
if {[llength $channel_faults]} {
  error "macro placement breaks the channel rule:\n[join $channel_faults \n]"
}

# KEEP-OUTS
# Rows stop 2 um short of every macro. A soft blockage 4 um deep along each pin edge keeps global placement from
# packing logic there, and leaves the room to the repair and hold buffers that the SRAM pins will need.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] in {MY R180}} {
    create_blockage -region [list $x1 $y0 [expr {min($x1 + 4.0, $core_x1)}] $y1] -soft
  } else {
    create_blockage -region [list [expr {max($x0 - 4.0, $core_x0)}] $y0 $x0 $y1] -soft
  }
}

# PINS
# West and east pins are on M4, north and south pins on M5, each row at a fixed pitch from a start coordinate.
proc place_pin_row {names edge start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Link status along the north edge in link order, each group over its own quarter.
set pulse_pitch [expr {$core_width / 384.0}]
place_pin_row [bus ls_pulse 384] north [expr {$margin + $pulse_pitch / 2.0}] $pulse_pitch

# Sample lanes on the west edge just above the histogram macros, event lanes above them.
set lane_pitch 0.24
set sample_pins {}
foreach lane {0 1 2 3} {
  lappend sample_pins smp${lane}_valid {*}[bus smp${lane}_data 28]
}
set event_pins {}
foreach lane {0 1 2 3} {
  lappend event_pins ev${lane}_valid {*}[bus ev${lane}_data 48]
}
set sample_start [expr {$margin + $histogram_top + 3.0}]
place_pin_row $sample_pins west $sample_start $lane_pitch
place_pin_row $event_pins west [expr {$sample_start + [llength $sample_pins] * $lane_pitch + 2.0}] $lane_pitch

# Management streams on the east edge, ingress in the upper half, egress in the lower half.
set ingress_pins [list mgmt_in_tvalid mgmt_in_tready mgmt_in_tlast {*}[bus mgmt_in_tdata 64]]
set egress_pins [list mgmt_out_tvalid mgmt_out_tready mgmt_out_tlast {*}[bus mgmt_out_tdata 128]]
set stream_pitch 0.384
place_pin_row $egress_pins east [expr {$margin + 4.0}] $stream_pitch
place_pin_row $ingress_pins east [expr {$margin + $core_height - 4.0 - [llength $ingress_pins] * $stream_pitch}] $stream_pitch

# South edge: the timestamp interface east of bank 3's snapshot store, clocks, resets and test controls at the
# middle of the free stretch next to the centre, and the scan ports of chains 0 to 6 between the snapshot stores.
lassign [box_um [[dict get $snapshots 3] getBBox]] - - last_store_x1 -
set timestamp_pins [list ts_clk ts_rst_n ts_epoch {*}[bus ts_tod 64] {scan_in[7]} {scan_out[7]}]
# Six M5 tracks apart, the 69 pins end about 5 um short of the die's corner.
place_pin_row $timestamp_pins south [expr {$last_store_x1 + 2.0}] 0.288

lassign [box_um [[dict get $snapshots 1] getBBox]] - - store_1_x1 -
lassign [box_um [[dict get $snapshots 2] getBBox]] store_2_x0 - - -
set control_pins {core_clk core_rst_n test_mode scan_en}
place_pin_row $control_pins south [expr {($store_1_x1 + $store_2_x0) / 2.0 - 1.0}] 0.672

set scan_pins {}
foreach chain {0 1 2 3 4 5 6} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row [lrange $scan_pins 0 7] south [expr {$store_1_x1 + 2.0}] 0.672
place_pin_row [lrange $scan_pins 8 end] south [expr {$store_2_x0 - 2.0 - 5 * 0.672}] 0.672

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
source [file dirname [info script]]/grid.tcl

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# REPORTS
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "core %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops swapped $swapped, clock gates moved to scan_en $gates_released, always-on clock gates removed $gates_removed"
foreach inst $macros {
  puts $report [format "%-44s %-20s %-3s %s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um [$inst getBBox]]]
}
close $report

write_db $build_dir/2_floorplan.odb
