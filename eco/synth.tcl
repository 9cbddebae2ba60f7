source flow/synth.tcl

# REGISTER NAMES OF THE BASE
# Yosys reads each link-status group's pre-counter array as a memory and widens it only when every read port has
# merged into a wide one. Which ports merge depends on the order of the cells, which any edit of the RTL can change,
# so a resynthesized group can come out with one word per counter instead of the base's words of 32 counters.
# Its flops then carry other indices for the same bits. Such an array takes the base netlist's names here, paired by
# flat bit position, so the routed database keeps its names and the transplant sees the flops as unchanged.
proc flop_groups {names} {
  set groups {}
  foreach name $names {
    if {![regexp {^([^\[]+)((?:\[\d+\])+)(.*)$} $name -> stem indices suffix]} continue
    dict set groups $stem [join [regexp -all -inline {\d+} $indices] ,] [list $suffix $name]
  }
  return $groups
}

proc flat_positions {bits} {
  set sizes {}
  dict for {tuple entry} $bits {
    set position 0
    foreach index [split $tuple ,] {
      if {[llength $sizes] <= $position} {
        lappend sizes 0
      }
      lset sizes $position [expr {max([lindex $sizes $position], $index + 1)}]
      incr position
    }
  }
  set result {}
  dict for {tuple entry} $bits {
    set flat 0
    foreach index [split $tuple ,] size $sizes {
      set flat [expr {$flat * $size + $index}]
    }
    dict set result $flat $entry
  }
  return $result
}

proc netlist_flops {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -inline -line {^\s*DFF\S+\s+\\?(\S+)\s+\(} $text]
}

set base_netlist $::env(ECO_BASE_NETLIST)
set base_groups [flop_groups [lmap {- name} [netlist_flops $base_netlist] {set name}]]
set new_groups [flop_groups [lmap {- name} [netlist_flops $build_dir/1_synth.v] {set name}]]
set renames {}
set handle [open $report_dir/1_synth_register_names.txt w]
dict for {stem new_bits} $new_groups {
  if {![dict exists $base_groups $stem]} continue
  set base_bits [dict get $base_groups $stem]
  if {[lsort [dict keys $new_bits]] eq [lsort [dict keys $base_bits]]} continue
  set new_flat [flat_positions $new_bits]
  set base_flat [flat_positions $base_bits]
  if {[dict size $new_flat] != [dict size $new_bits] || [lsort -integer [dict keys $new_flat]] ne [lsort -integer [dict keys $base_flat]]} {
    puts $handle "$stem: [dict size $new_bits] flops, [dict size $base_bits] in the base, not paired"
    continue
  }
  set pairs {}
  dict for {flat entry} $new_flat {
    lassign $entry suffix name
    lassign [dict get $base_flat $flat] base_suffix base_name
    if {$suffix ne $base_suffix} {
      set pairs {}
      break
    }
    if {$name ne $base_name} {
      lappend pairs $name $base_name
    }
  }
  if {![llength $pairs]} {
    puts $handle "$stem: [dict size $new_bits] flops, cell types differ from the base by flat position, not paired"
    continue
  }
  puts $handle "$stem: [expr {[llength $pairs] / 2}] flops take their base names, paired by flat position"
  foreach {name base_name} $pairs {
    puts $handle "  $name -> $base_name"
  }
  lappend renames {*}$pairs
}

# Two passes, since a new name can be another flop's old one.
yosys cd $design
set count 0
foreach {name base_name} $renames {
  yosys rename $name eco_base_name_[incr count]
}
set count 0
foreach {name base_name} $renames {
  yosys rename eco_base_name_[incr count] $base_name
}
yosys cd ..
puts $handle "flops renamed $count"
close $handle

if {$count} {
  check -assert -mapped
  write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
}
