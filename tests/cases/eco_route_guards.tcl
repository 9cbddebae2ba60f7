# Bad inputs for the incremental routes' guards (eco_check_global_routes and eco_check_routed in flow/eco_edit.tcl),
# on the routed database: a buffer and its output net made before the incremental global route began, which the
# global route then never takes as new, and a net whose wire is removed with nothing routing it again. Both guards
# must stop; make test_eco_route_guards runs it.
source flow/openroad.tcl
source flow/eco_edit.tcl
read_db $::env(GUARD_BASE)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 3 && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
set term [lindex [$victim getITerms] end]
$term disconnect
set new_net [odb::dbNet_create $block guard_case_net]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] guard_case_buffer]
lassign [$term getAvgXY] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $victim
[$buffer findITerm Y] connect $new_net
$term connect $new_net
global_route -start_incremental
global_route -end_incremental
if {![catch {eco_check_global_routes} message]} {
  error "eco_check_global_routes passed a net made before the incremental global route"
}
puts "global route guard: $message"

set other ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 4 && [$net getWire] ne "NULL"} {
    set other $net
    break
  }
}
odb::dbWire_destroy [$other getWire]
if {![catch {eco_check_routed $build_dir/guard_case} message]} {
  error "eco_check_routed passed a net without a wire"
}
if {![file exists $build_dir/guard_case_unrouted.odb]} {
  error "eco_check_routed did not write the database"
}
puts "route guard: $message"
