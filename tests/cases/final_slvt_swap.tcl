# Every second LVT logic cell takes its SLVT twin, which has the same footprint and pins. check_cells.tcl must fail
# on the SLVT share only.
read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
