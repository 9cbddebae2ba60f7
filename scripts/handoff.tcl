set stem $::env(HANDOFF_STEM)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
foreach suffix {odb spef} {
  if {![file isfile $stem.$suffix] || [file size $stem.$suffix] == 0} {
    error "$stem.$suffix is missing or empty"
  }
}

# A SPEF node or SDC object that the database lacks only warns, so any message stops the session.
proc read_clean {command file} {
  utl::teeStringBegin
  $command $file
  if {[regexp {(WARNING|ERROR)} [utl::teeStringEnd]]} {
    error "$file does not read cleanly"
  }
}

# CONSTRAINTS OF ONE MODE AND THE ABSTRACT
# Both corners are loaded, as in the flow, so that the SDC's reference registers are the ones the flow chose.
if {$step in {func shift}} {
  source flow/openroad.tcl
  read_db $stem.odb
  read_clean read_spef $stem.spef
  set ::clock_tree_built 1
  read_sdc_checked constraints/$step.sdc
  write_sdc -no_timestamp $handoff_dir/${design}_$step.sdc
  if {$step eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  }
  exit
}

# TIMING MODEL OF ONE CORNER
# With both corners loaded, write_timing_model gives the fast model the slow clock-to-output, so each session loads
# one corner only. The SDC has no set_driving_cell, because the model would add the clock port's driver to every arc.
set kit_corner [dict get {slow SS fast FF} $step]
source flow/kit.tcl
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
read_db $stem.odb
foreach lib [concat [stdcell_libs $kit_corner] [macro_libs]] {
  read_liberty $lib
}
read_clean read_spef $stem.spef
set ::clock_tree_built 1
read_clean read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${design}_$step -cell_name $design $handoff_dir/${design}_$step.lib
