proc fail {message} {
  puts "CHECK_SKEW FAIL $message"
  exit 1
}

# INPUTS
if {![info exists ::env(FINAL)]} {
  fail "FINAL names no database"
}
set stem $::env(FINAL)
foreach suffix {odb spef} {
  if {![file isfile $stem.$suffix] || [file size $stem.$suffix] == 0} {
    fail "$stem.$suffix is missing or empty"
  }
}

# LIBRARIES AND DATABASE
if {[catch {source flow/openroad.tcl} message]} {
  fail "the flow's libraries do not load: $message"
}
if {[catch {read_db $stem.odb} message]} {
  fail "$stem.odb does not read: $message"
}

# PARASITICS
# The SPEF must fit the database. A node or pin it names that the database lacks only warns, so any message counts.
utl::teeStringBegin
set status [catch {read_spef $stem.spef} message]
set messages [utl::teeStringEnd]
if {$status || [regexp {(WARNING|ERROR)} $messages]} {
  if {$status} {
    append messages \n$message
  }
  foreach line [lrange [split [string trim $messages] \n] 0 9] {
    puts "  $line"
  }
  fail "$stem.spef does not read cleanly"
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
if {[catch {read_sdc_checked constraints/func.sdc} message]} {
  fail $message
}
foreach clock {core_clk ts_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# A clock net without parasitics would look fast, so every driver of a loaded clock net must be annotated.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gives no count of unannotated drivers"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {[get_ports -quiet $name] eq ""} {
      fail "report_parasitic_annotation names $name, which is no pin or port of the design"
    }
    if {$name in $clock_ports} {
      lappend bare $name
    }
    continue
  }
  if {![sta::is_clock $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers of clock nets have no parasitics, among them [join [lrange $bare 0 4] {, }]"
}

# ARRIVALS
# Each sink's arrival is midway between its early and late latency at its active edge, with the SDC's derates.
# Registers and SRAM clock pins both count, because the limit holds for every sink of core_clk, gated branches
# included. Clock gates are not sinks.
set latencies [::clock_arrival::latencies]
set limit 80.0
set failures {}
set extremes {}

puts "\nClock arrival at the sinks of $stem.odb, in ps"
puts "Parasitics: $stem.spef, one nominal RC extraction, used at both the slow and the fast corner"
puts "Sinks: register and SRAM clock pins, not clock gates"
puts "Arrival: mean of early and late latency at the sink's active edge, with the SDC's derates\n"
puts [format "%-6s %-9s %-10s %6s %7s %7s %7s %7s" corner clock sinks count min max spread limit]
foreach corner {slow fast} {
  foreach clock {core_clk ts_clk} {
    if {![dict exists $latencies $clock]} {
      lappend failures "no sinks of $clock"
      continue
    }
    set times {registers {} macros {} all {}}
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners $corner]} {
        fail "[get_full_name $pin] has no $clock arrival at $corner"
      }
      set time [sta::time_sta_ui [dict get $corners $corner]]
      set kind [expr {[[[$pin instance] cell] name] in $::macro_masters ? "macros" : "registers"}]
      dict lappend times $kind [list $time [get_full_name $pin]]
      dict lappend times all [list $time [get_full_name $pin]]
    }
    foreach kind {registers macros all} {
      set sorted [lsort -real -index 0 [dict get $times $kind]]
      if {![llength $sorted]} {
        if {$kind ne "macros"} {
          lappend failures "no sinks of $clock"
        }
        continue
      }
      set low [lindex $sorted 0 0]
      set high [lindex $sorted end 0]
      set spread [expr {$high - $low}]
      set judged [expr {$clock eq "core_clk" && $kind eq "all"}]
      if {$kind eq "all" && !$judged && ![llength [dict get $times macros]]} continue
      set shown [expr {$judged ? [format %.1f $limit] : "-"}]
      puts [format "%-6s %-9s %-10s %6d %7.1f %7.1f %7.1f %7s" \
        $corner $clock $kind [llength $sorted] $low $high $spread $shown]
      if {$judged} {
        dict set extremes $corner [list [lindex $sorted 0] [lindex $sorted end]]
        if {$spread > $limit} {
          lappend failures [format "core_clk spread %.1f ps at %s over %.0f ps" $spread $corner $limit]
        }
      }
    }
  }
}

# EXTREMES
puts ""
dict for {corner pair} $extremes {
  lassign $pair early late
  puts [format "%-6s earliest %7.1f %s" $corner {*}$early]
  puts [format "%-6s latest   %7.1f %s" $corner {*}$late]
}

set unique {}
foreach failure $failures {
  if {$failure ni $unique} {
    lappend unique $failure
  }
}
if {[llength $unique]} {
  fail [join $unique "; "]
}
puts "CHECK_SKEW PASS"
