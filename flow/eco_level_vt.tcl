# THRESHOLD-VOLTAGE SWAPS ON AN ECO LEVEL'S ROUTED DATABASE
# An ECO level keeps its base's clock tree, so this stage runs only the data-path part of flow/eco_vt.tcl on the
# level's routed database and its extraction: data slew, setup and hold swaps, each cell keeping its place, pins and
# wires. The clock-tree part of that script (faster leaf drivers, balancing of core_clk) is cut from its text, from
# the comment that opens the leaf drivers' step to the comment that opens the data paths; the stage stops if either
# comment is missing, and before writing anything if a clock-tree cell changed flavour. Reading the one script keeps
# one copy of the swaps for rev A's last stage and for this one. VT_BASE and VT_OUT are as for flow/eco_vt.tcl.
set vt_script [file join [file dirname [info script]] eco_vt.tcl]
set handle [open $vt_script]
set vt_text [read $handle]
close $handle

set cut_from [string first "\n# Clock pins that are still slow get a faster leaf driver" $vt_text]
set cut_to [string first "\n# DATA PATHS\n" $vt_text]
set write_at [string first "\n# SUMMARY AND VIEWS\n" $vt_text]
if {$cut_from < 0 || $cut_to < $cut_from || $write_at < $cut_to} {
  error "flow/eco_vt.tcl no longer has the section comments that mark its clock-tree swaps and its views"
}

# Before the summary and the views: no swap may have touched a clock-tree cell.
set tree_guard {
foreach swap $swaps {
  if {[dict exists $tree_parent [lindex $swap 0]]} {
    error "clock-tree cell [lindex $swap 0] changed flavour on an ECO level, whose clock tree is frozen"
  }
}
note "clock tree: no swap, as on every ECO level"
}

set vt_text [string cat \
  [string range $vt_text 0 $cut_from] \
  "report_state \"routed, before swaps\"\n" \
  [string range $vt_text $cut_to $write_at] \
  $tree_guard \
  [string range $vt_text [expr {$write_at + 1}] end]]
eval $vt_text
