# The core_clk leaf buffer that drives the most registers and nothing else becomes a weak hold buffer, which makes
# its leaf late by far more than the skew limit. Only the master changes, so every net and the final SPEF still fit.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[[$term getMTerm] getName] ne "CLK" || [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set registers 0
      break
    }
    incr registers
  }
  if {$registers > $most && [clock_root $net] eq "core_clk"} {
    set leaf $inst
    set most $registers
  }
}
if {$leaf eq ""} {
  error "no core_clk leaf buffer drives registers"
}

set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "[$leaf getName] ([[$leaf getMaster] getName], $most registers) becomes HB1xp67_ASAP7_75t_L"
if {![$leaf swapMaster $weak]} {
  error "[$leaf getName] does not take HB1xp67_ASAP7_75t_L"
}
write_db $::env(CASE_OUTPUT)
