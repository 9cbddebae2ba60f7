# Egress data bit 5 moves from the east edge to the west edge. check_floorplan.tcl must fail on pin sides only.
read_db $::env(CASE_SOURCE)
place_pin -pin_name {mgmt_out_tdata[5]} -layer M4 -location {0 20} -pin_size {0.2 0.024} -force_to_die_boundary
write_db $::env(CASE_OUTPUT)
