source [file dirname [info script]]/kit.tcl

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# The cell libraries go first, so the session works in their ps and fF.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# The SRAMs have a typical view only, which both corners share. The two messages left out come from the kit. Its
# fast RVT file is a later release whose XOR and XNOR arcs differ from the slow one, and each macro library loads
# once a corner.
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach lib [concat [stdcell_libs $kit_corner] [macro_libs]] {
    read_liberty -corner $corner $lib
  }
}

proc set_parasitic_layers {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry only the grid. The platform gives them no resistance, so use the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# A constraint that matches nothing only warns in OpenSTA, so any message while reading stops the stage.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR)} $messages]} {
    error "$file does not read cleanly"
  }
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The flow reads the functional constraints with scan_en set free.
proc read_flow_constraints {} {
  read_sdc_checked constraints/func.sdc
  read_sdc_checked constraints/flow.sdc
}

proc load_stage {odb} {
  read_db $odb
  read_flow_constraints
  set_parasitic_layers
}

# STAGE CHECKS
# A stage stops on an unconstrained endpoint or any other setup fault, a macro off its spot, or a supply pin left
# unconnected.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
}

# Before legalization only the grid and the macros can be traced, so the grid check then leaves the cells out.
proc check_supplies {legalized} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins are unconnected"
  }
  set mode [expr {$legalized ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$mode
  check_power_grid -net VSS {*}$mode
}
