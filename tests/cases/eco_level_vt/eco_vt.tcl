# Stand-in for flow/eco_vt.tcl in the failing cases of flow/eco_level_vt.tcl: the same section comments around a
# clock-tree section that must not run, and one swap of the cell that SWAPPED_CELL names. The views are a file
# that the stage writes only if it passes.
source [file dirname [info script]]/openroad.tcl
set swaps {}
proc note {text} { puts $text }
proc report_state {title} { note $title }
set tree_parent [dict create clkbuf_leaf_1 clkbuf_0 clkbuf_0 {}]
set clock_section_ran 0

# Clock pins that are still slow get a faster leaf driver before the tree is balanced, which never makes those
# drivers slower again.
set clock_section_ran 1

# DATA PATHS
if {$clock_section_ran} {
  error "the clock-tree section ran"
}
lappend swaps [list $::env(SWAPPED_CELL) BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L]

# SUMMARY AND VIEWS
close [open [file dirname [info script]]/views_written w]
