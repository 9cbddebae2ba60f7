# The core loses a tenth of its height at the north edge, so it is no longer 2:1. check_cells.tcl must fail on the
# outline, and on the utilization that follows from it.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set north [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $north]
write_db $::env(CASE_OUTPUT)
