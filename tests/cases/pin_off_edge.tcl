# Egress data bit 5 moves 5 um in from the east edge. pin_order.tcl must reject it and write no order.
read_db $::env(CASE_SOURCE)
set pin [lindex [[[ord::get_db_block] findBTerm {mgmt_out_tdata[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 - 5000}] $y0 [expr {$x1 - 5000}] $y1
write_db $::env(CASE_OUTPUT)
