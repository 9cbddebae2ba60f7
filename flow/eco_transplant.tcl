# The simulation recurses once for each level of logic.
interp recursionlimit {} 100000

namespace eval eco {
  variable width 1024
  variable mask [expr {(1 << 1024) - 1}]
  variable prefix eco
  variable touched_nets {}
  variable new_insts {}
  variable removed_count 0
  # The flow stitches the chains after synthesis, so the scan outputs differ from the netlist by design.
  variable ignored_ports {scan_out*}
}

proc eco::plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc eco::popcount {value} {
  set count 0
  while {$value} {
    set value [expr {$value & ($value - 1)}]
    incr count
  }
  return $count
}

# CELL FUNCTIONS
# A master is combinational when every output has a Liberty function of its own inputs. Flops, clock gates and
# macros are sources, and cells without signal outputs are left out.
proc eco::master_info {name} {
  variable kind
  variable inputs
  variable outputs
  if {[info exists kind($name)]} return
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not in the loaded libraries"
  }
  set ins {}
  set outs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend ins [$mterm getName]
    } else {
      lappend outs [$mterm getName]
    }
  }
  set inputs($name) $ins
  set outputs($name) $outs
  if {![llength $outs]} {
    set kind($name) physical
    return
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  set kind($name) comb
  foreach pin $outs {
    set function ""
    if {$cell ne ""} {
      set port [$cell find_liberty_port $pin]
      if {$port ne "NULL"} {
        set function [$port function]
      }
    }
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    if {$function eq "" || [llength [lmap other $names {expr {$other in $ins ? [continue] : $other}}]]} {
      set kind($name) source
      return
    }
    if {[string trim $function] in {0 1}} {
      set body [expr {[string trim $function] ? -1 : 0}]
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {! ~ * & + |} $function] {$&} body
    }
    proc ::eco::fn_${name}_$pin $ins "expr {($body) & \$::eco::mask}"
  }
}

proc eco::pin_net {tag cell pin} {
  variable pins
  if {[dict exists $pins($tag,$cell) $pin]} {
    return [dict get $pins($tag,$cell) $pin]
  }
  return ""
}

proc eco::is_clock_pin {pin} {
  return [regexp -nocase {clk|^SE$|^SI$} $pin]
}

# NETLIST MODEL
# For each view (tag): cells, their masters and pins, each net's driver and sinks, and the ports.
proc eco::clear_view {tag} {
  foreach array {master pins driver sinks port_of port_net sig handle srcnet} {
    variable $array
    array unset $array $tag,*
  }
  variable cells
  set cells($tag) {}
}

proc eco::add_cell {tag cell master_name connections} {
  variable master
  variable pins
  variable driver
  variable sinks
  variable cells
  variable kind
  variable outputs
  master_info $master_name
  if {$kind($master_name) eq "physical"} return
  set master($tag,$cell) $master_name
  set pins($tag,$cell) $connections
  lappend cells($tag) $cell
  dict for {pin net} $connections {
    if {$pin in $outputs($master_name)} {
      set driver($tag,$net) [list $cell $pin]
    } else {
      lappend sinks($tag,$net) [list $cell $pin]
    }
  }
}

proc eco::net_element {text widths} {
  set text [string trim $text]
  if {[regexp {^\d+'[bh]([01])$} $text -> bit]} {
    return [list const$bit]
  }
  set name [plain $text]
  if {[dict exists $widths $name]} {
    lassign [dict get $widths $name] high low
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

# Reads a flat Yosys netlist. An assign statement would alias two nets, which the model does not keep.
proc eco::read_netlist {file tag} {
  variable port_of
  variable port_net
  clear_view $tag
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text {} text
  set widths {}
  set ports {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\S+)$} $statement -> type high low name]} {
      dict set widths [plain $name] [list $high $low]
      if {$type ne "wire"} {
        lappend ports $type [plain $name]
      }
    } elseif {[regexp {^(input|output|inout)\s+(\S+)$} $statement -> type name]} {
      lappend ports $type [plain $name]
    }
  }
  foreach {type name} $ports {
    foreach net [net_element $name $widths] {
      set port_of($tag,$net) $net
      set port_net($tag,$net) $net
    }
  }
  set count 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} continue
    if {[regexp {^assign\M} $statement]} {
      error "$file has an assign statement: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master_name cell body]} {
      error "$file: cannot read '[string range $statement 0 80]'"
    }
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {$value eq ""} continue
      if {[string index $value 0] eq "\{"} {
        set elements {}
        foreach part [split [string trim $value "\{\} "] ","] {
          lappend elements {*}[net_element $part $widths]
        }
      } else {
        set elements [net_element $value $widths]
      }
      if {[llength $elements] == 1} {
        dict set connections $pin [lindex $elements 0]
      } else {
        set bit [llength $elements]
        foreach element $elements {
          dict set connections "$pin\[[incr bit -1]\]" $element
        }
      }
    }
    add_cell $tag [plain $cell] $master_name $connections
    incr count
  }
  return $count
}

proc eco::read_block {tag} {
  variable handle
  variable port_of
  variable port_net
  clear_view $tag
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set connections {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set connections [[$term getMTerm] getName] [$net getName]
    }
    set cell [plain [$inst getName]]
    add_cell $tag $cell [[$inst getMaster] getName] $connections
    set handle($tag,$cell) $inst
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set port_of($tag,[$net getName]) [plain [$bterm getName]]
    set port_net($tag,[plain [$bterm getName]]) [$net getName]
  }
}

# SIMULATION
proc eco::source_sig {key} {
  variable source_sigs
  variable width
  if {![info exists source_sigs($key)]} {
    if {$key eq "const0"} {
      set source_sigs($key) 0
    } elseif {$key eq "const1"} {
      set source_sigs($key) $::eco::mask
    } else {
      set value 0
      for {set part 0} {$part < $width / 16} {incr part} {
        set value [expr {($value << 16) | int(rand() * 65536)}]
      }
      set source_sigs($key) $value
    }
  }
  return $source_sigs($key)
}

# Clock gates carry generated names that differ between netlists, so a gate is named by the first register that
# it clocks, found through the clock buffers.
proc eco::gate_key {tag cell} {
  variable pins
  variable sinks
  variable master
  variable kind
  variable inputs
  variable outputs
  set front [list [pin_net $tag $cell GCLK]]
  set seen {}
  set names {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen $net] || ![info exists sinks($tag,$net)]} continue
    dict set seen $net 1
    foreach sink $sinks($tag,$net) {
      lassign $sink other pin
      set other_master $master($tag,$other)
      if {$kind($other_master) eq "comb" && [llength $inputs($other_master)] == 1} {
        lappend front [pin_net $tag $other [lindex $outputs($other_master) 0]]
      } elseif {![string match ICG* $other_master]} {
        lappend names $other
      }
    }
  }
  if {![llength $names]} {
    return "gate:$cell"
  }
  return "gate:[lindex [lsort $names] 0]"
}

proc eco::cell_key {tag cell} {
  variable master
  if {[string match ICG* $master($tag,$cell)]} {
    return [gate_key $tag $cell]
  }
  return $cell
}

proc eco::net_key {tag net} {
  variable driver
  variable port_of
  variable master
  variable kind
  if {[info exists driver($tag,$net)]} {
    lassign $driver($tag,$net) cell pin
    if {$kind($master($tag,$cell)) ne "comb"} {
      return "[cell_key $tag $cell]/$pin"
    }
    return ""
  }
  if {[info exists port_of($tag,$net)]} {
    return "port:$port_of($tag,$net)"
  }
  if {$net in {const0 const1}} {
    return $net
  }
  return "undriven:$tag:$net"
}

# Signature of a net, with optional overrides: net -> word, or "cell|pin" -> word for one input pin.
proc eco::signature {tag net {overrides {}} {memo ::eco::sig}} {
  upvar #0 $memo cache
  if {[info exists cache($tag,$net)]} {
    return $cache($tag,$net)
  }
  if {[dict exists $overrides $net]} {
    return [set cache($tag,$net) [dict get $overrides $net]]
  }
  variable driver
  variable master
  variable kind
  variable inputs
  variable pins
  variable srcnet
  set key [net_key $tag $net]
  if {$key ne ""} {
    set srcnet($tag,$key) $net
    return [set cache($tag,$net) [source_sig $key]]
  }
  lassign $driver($tag,$net) cell pin
  set master_name $master($tag,$cell)
  set arguments {}
  foreach input $inputs($master_name) {
    if {[dict exists $overrides "$cell|$input"]} {
      lappend arguments [dict get $overrides "$cell|$input"]
    } elseif {[dict exists $pins($tag,$cell) $input]} {
      lappend arguments [signature $tag [dict get $pins($tag,$cell) $input] $overrides $memo]
    } else {
      lappend arguments [source_sig "floating:$tag:$cell/$input"]
    }
  }
  return [set cache($tag,$net) [::eco::fn_${master_name}_$pin {*}$arguments]]
}

proc eco::resim {tag overrides nets} {
  array unset ::eco::scratch
  return [lmap net $nets {signature $tag $net $overrides ::eco::scratch}]
}

# ENDPOINTS
# key -> {cell pin net} for every data input of a source cell, and for each output port.
proc eco::endpoints {tag} {
  variable cells
  variable master
  variable kind
  variable inputs
  variable pins
  variable port_net
  variable port_of
  set result {}
  foreach cell $cells($tag) {
    set master_name $master($tag,$cell)
    if {$kind($master_name) ne "source"} continue
    set key [cell_key $tag $cell]
    foreach pin $inputs($master_name) {
      if {[is_clock_pin $pin] || ![dict exists $pins($tag,$cell) $pin]} continue
      dict set result "$key/$pin" [list $cell $pin [dict get $pins($tag,$cell) $pin]]
    }
  }
  foreach name [array names port_net $tag,*] {
    set net $port_net($name)
    variable driver
    set port [string range $name [string length $tag,] end]
    if {![info exists driver($tag,$net)]} continue
    if {[llength [lmap pattern $::eco::ignored_ports {expr {[string match $pattern $port] ? 1 : [continue]}}]]} continue
    dict set result "port:$port" [list {} {} $net]
  }
  return $result
}

# Fan-in cone of some nets: the combinational cells and the source keys reached.
proc eco::cone {tag nets} {
  variable driver
  variable master
  variable kind
  variable pins
  variable inputs
  set cone {}
  set support {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set key [net_key $tag $net]
    if {$key ne ""} {
      dict set support $key 1
      continue
    }
    lassign $driver($tag,$net) cell
    dict set cone $cell 1
    foreach input $inputs($master($tag,$cell)) {
      if {[dict exists $pins($tag,$cell) $input]} {
        lappend nets [dict get $pins($tag,$cell) $input]
      }
    }
  }
  return [list [dict keys $cone] [dict keys $support]]
}

# COMPARISON
# Returns changed, added and removed endpoint keys. Clock gates that one netlist lacks are reported apart, since
# the flow removes gates whose enable is constant.
proc eco::compare {new_tag old_tag} {
  variable endpoints_of
  set endpoints_of($new_tag) [endpoints $new_tag]
  set endpoints_of($old_tag) [endpoints $old_tag]
  set changed {}
  set added {}
  set removed {}
  dict for {key entry} $endpoints_of($new_tag) {
    if {![dict exists $endpoints_of($old_tag) $key]} {
      lappend added $key
      continue
    }
    set new_net [lindex $entry 2]
    set old_net [lindex [dict get $endpoints_of($old_tag) $key] 2]
    if {[signature $new_tag $new_net] != [signature $old_tag $old_net]} {
      lappend changed $key
    }
  }
  dict for {key entry} $endpoints_of($old_tag) {
    if {![dict exists $endpoints_of($new_tag) $key]} {
      lappend removed $key
    }
  }

  # Endpoints that read a source missing from the old view have changed, whether or not the words show it.
  dict for {key entry} $endpoints_of($new_tag) {
    if {$key in $changed || $key in $added || ![dict exists $endpoints_of($old_tag) $key]} continue
    foreach source [lindex [cone $new_tag [list [lindex $entry 2]]] 1] {
      if {![source_exists $old_tag $source]} {
        lappend changed $key
        break
      }
    }
  }
  return [list $changed $added $removed]
}

proc eco::source_exists {tag key} {
  variable srcnet
  variable handle
  variable port_net
  if {[info exists srcnet($tag,$key)]} {
    return 1
  }
  if {[regexp {^port:(.*)$} $key -> name]} {
    return [info exists port_net($tag,$name)]
  }
  if {[regexp {^(.*)/[^/]+$} $key -> cell]} {
    return [expr {[info exists handle($tag,$cell)] || [string match gate:* $cell]}]
  }
  return [expr {$key in {const0 const1}}]
}

# Endpoint keys in the combinational fan-out of a net.
proc eco::fanout_endpoints {tag net} {
  variable endpoints_of
  variable sinks
  variable master
  variable kind
  variable outputs
  set by_pin {}
  dict for {key entry} $endpoints_of($tag) {
    lassign $entry cell pin
    dict set by_pin "$cell|$pin" $key
  }
  set keys {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen $net] || ![info exists sinks($tag,$net)]} continue
    dict set seen $net 1
    foreach sink $sinks($tag,$net) {
      lassign $sink cell pin
      if {$kind($master($tag,$cell)) eq "comb"} {
        foreach output $outputs($master($tag,$cell)) {
          set next [pin_net $tag $cell $output]
          if {$next ne ""} {
            lappend front $next
          }
        }
      } elseif {[dict exists $by_pin "$cell|$pin"]} {
        dict set keys [dict get $by_pin "$cell|$pin"] 1
      }
    }
  }
  return [dict keys $keys]
}

# GATED INPUTS
# Changed endpoints are grouped by the one source that their new cone reads and their old cone does not. Where
# every difference falls in one state of that control, each old input that the new netlist ignores in that state
# is held there at the constant that makes the old cone agree. Returns {pin ...} moves, or {} where that fails.
proc eco::find_gating {new_tag old_tag keys} {
  variable endpoints_of
  variable mask
  set groups {}
  foreach key $keys {
    set new_net [lindex [dict get $endpoints_of($new_tag) $key] 2]
    set old_net [lindex [dict get $endpoints_of($old_tag) $key] 2]
    set new_support [lindex [cone $new_tag [list $new_net]] 1]
    set old_support [lindex [cone $old_tag [list $old_net]] 1]
    set controls [lmap source $new_support {expr {$source in $old_support ? [continue] : $source}}]
    if {[llength $controls] != 1} {
      return {}
    }
    dict lappend groups [lindex $controls 0] $key
  }

  # Random words can miss a difference that needs a long carry, so every endpoint that the control newly reaches
  # joins its group.
  foreach control [dict keys $groups] {
    if {![info exists ::eco::srcnet($new_tag,$control)]} continue
    foreach key [fanout_endpoints $new_tag $::eco::srcnet($new_tag,$control)] {
      if {$key in [dict get $groups $control] || ![dict exists $endpoints_of($old_tag) $key]} continue
      set old_net [lindex [dict get $endpoints_of($old_tag) $key] 2]
      if {$control ni [lindex [cone $old_tag [list $old_net]] 1]} {
        dict lappend groups $control $key
      }
    }
  }

  set plan {}
  dict for {control group} $groups {
    set new_nets [lmap key $group {lindex [dict get $endpoints_of($new_tag) $key] 2}]
    set old_nets [lmap key $group {lindex [dict get $endpoints_of($old_tag) $key] 2}]
    set differ 0
    foreach new_net $new_nets old_net $old_nets {
      set differ [expr {$differ | ([signature $new_tag $new_net] ^ [signature $old_tag $old_net])}]
    }
    set control_sig [source_sig $control]
    if {($differ & $control_sig) == $differ} {
      set active $control_sig
      set active_value 1
    } elseif {($differ & ($mask ^ $control_sig)) == $differ} {
      set active [expr {$mask ^ $control_sig}]
      set active_value 0
    } else {
      return {}
    }

    set new_base [lmap net $new_nets {signature $new_tag $net}]
    set old_base [lmap net $old_nets {signature $old_tag $net}]
    set old_support [lindex [cone $old_tag $old_nets] 1]
    set gated {}
    foreach source $old_support {
      if {$source eq $control || ![info exists ::eco::srcnet($new_tag,$source)]} continue
      set flipped [expr {$mask ^ [source_sig $source]}]
      set new_net_of_source $::eco::srcnet($new_tag,$source)
      set old_net_of_source $::eco::srcnet($old_tag,$source)
      set new_seen 0
      foreach value [resim $new_tag [dict create $new_net_of_source $flipped] $new_nets] base $new_base {
        set new_seen [expr {$new_seen | ($value ^ $base)}]
      }
      if {$new_seen & $active} continue
      set old_seen 0
      foreach value [resim $old_tag [dict create $old_net_of_source $flipped] $old_nets] base $old_base {
        set old_seen [expr {$old_seen | ($value ^ $base)}]
      }
      if {$old_seen & $active} {
        lappend gated $source
      }
    }
    if {![llength $gated]} {
      return {}
    }

    # One constant for every gated input of the group
    set found 0
    foreach constant {0 1} {
      set overrides {}
      foreach source $gated {
        set value [source_sig $source]
        set held [expr {$constant ? ($value | $active) : ($value & ($mask ^ $active))}]
        dict set overrides $::eco::srcnet($old_tag,$source) $held
      }
      set match 1
      foreach value [resim $old_tag $overrides $old_nets] new_net $new_nets {
        if {$value != [signature $new_tag $new_net]} {
          set match 0
          break
        }
      }
      if {$match} {
        set found 1
        break
      }
    }
    if {!$found} {
      return {}
    }
    dict set plan $control [list $active_value $constant $gated $group]
  }
  return $plan
}

# The pins to move for one gated source: its net and the nets behind buffers and inverters on it, keeping only
# sinks inside the changed cone. Each entry is {cell pin inverted}.
proc eco::gated_pins {tag source cone_cells} {
  variable srcnet
  variable sinks
  variable master
  variable kind
  variable inputs
  variable outputs
  variable pins
  set result {}
  set front [list $srcnet($tag,$source) 0]
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net inverted]
    if {[dict exists $seen $net] || ![info exists sinks($tag,$net)]} continue
    dict set seen $net 1
    foreach sink $sinks($tag,$net) {
      lassign $sink cell pin
      if {![dict exists $cone_cells $cell]} continue
      set master_name $master($tag,$cell)
      if {$kind($master_name) eq "comb" && [llength $inputs($master_name)] == 1 && [llength $outputs($master_name)] == 1} {
        set output [pin_net $tag $cell [lindex $outputs($master_name) 0]]
        if {$output eq ""} continue
        set word [signature $tag $output]
        set input_word [signature $tag $net]
        if {$word == $input_word} {
          lappend front $output $inverted
          continue
        } elseif {$word == ($::eco::mask ^ $input_word)} {
          lappend front $output [expr {!$inverted}]
          continue
        }
      }
      lappend result [list $cell $pin $inverted]
    }
  }
  return $result
}

# DATABASE EDITS
proc eco::unique_name {base} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9_.]} $base _ name
  set candidate $name
  set count 0
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_[incr count]
  }
  return $candidate
}

proc eco::touch {net} {
  variable touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc eco::new_inst {master_name base} {
  variable new_insts
  variable prefix
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master [unique_name ${prefix}_$base]]
  lappend new_insts $inst
  return $inst
}

proc eco::new_net {base} {
  variable prefix
  return [odb::dbNet_create [ord::get_db_block] [unique_name ${prefix}_$base]]
}

proc eco::connect {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

# The gate that holds a data input at a constant while the control is active: AND2 for 0, OR2 for 1. It needs the
# control inverted when the constant differs from the active value.
proc eco::control_net {tag control inverted} {
  variable control_nets
  set block [ord::get_db_block]
  if {[info exists control_nets($control,$inverted)]} {
    return $control_nets($control,$inverted)
  }
  set net [old_source_net $tag $control]
  if {$inverted} {
    set twin [twin_net $tag [expr {$::eco::mask ^ [source_sig $control]}]]
    if {$twin ne ""} {
      set net [$block findNet $twin]
    } else {
      set inverter [new_inst INVx2_ASAP7_75t_L [plain $control]_n]
      connect $inverter A $net
      set net [new_net [plain $control]_n]
      connect $inverter Y $net
    }
  }
  return [set control_nets($control,$inverted) $net]
}

proc eco::apply_gating {old_tag plan} {
  variable handle
  variable pins
  array unset ::eco::control_nets
  set block [ord::get_db_block]
  dict for {control entry} $plan {
    lassign $entry active_value constant gated group
    set old_nets [lmap key $group {lindex [dict get $::eco::endpoints_of($old_tag) $key] 2}]
    set cone_cells {}
    foreach cell [lindex [cone $old_tag $old_nets] 0] {
      dict set cone_cells $cell 1
    }
    foreach source $gated {
      set by_net {}
      foreach entry [gated_pins $old_tag $source $cone_cells] {
        lassign $entry cell pin inverted
        dict lappend by_net [list [dict get $pins($old_tag,$cell) $pin] $inverted] [list $cell $pin]
      }
      dict for {place sinks} $by_net {
        lassign $place data_name inverted
        # Behind an inverter the held value is the other constant.
        set held [expr {$inverted ? !$constant : $constant}]
        set gate [new_inst [expr {$held ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}] [plain $source]_gate]
        connect $gate A [$block findNet $data_name]
        connect $gate B [control_net $old_tag $control [expr {$held != $active_value}]]
        set gated_net [new_net [plain $source]_gated]
        connect $gate Y $gated_net
        foreach sink $sinks {
          lassign $sink cell pin
          connect $handle($old_tag,$cell) $pin $gated_net
        }
      }
    }
  }
}

proc eco::old_source_net {tag key} {
  variable srcnet
  if {[info exists srcnet($tag,$key)]} {
    return [[ord::get_db_block] findNet $srcnet($tag,$key)]
  }
  return [source_net $tag $key]
}

# Database nets by word, for reuse by the cone copy. Words with few ones or few zeros are left out, because
# random words cannot tell such nets apart.
proc eco::build_twins {tag} {
  variable twins
  variable driver
  variable width
  array unset twins
  foreach name [array names driver $tag,*] {
    set net [string range $name [string length $tag,] end]
    set word [signature $tag $net]
    set ones [popcount $word]
    if {$ones < 16 || $ones > $width - 16} continue
    if {![info exists twins($word)]} {
      set twins($word) $net
    }
  }
}

proc eco::twin_net {tag word} {
  variable twins
  if {![array exists twins]} {
    build_twins $tag
  }
  if {[info exists twins($word)]} {
    return $twins($word)
  }
  return ""
}

# A net with an equal word is reused only where it reads the same registers and ports, because words cannot see a
# difference that needs a rare input (a write strobe, say).
proc eco::same_support {new_tag new_net old_tag old_net} {
  set new_support [lsort [lindex [cone $new_tag [list $new_net]] 1]]
  set old_support [lsort [lindex [cone $old_tag [list $old_net]] 1]]
  return [expr {$new_support eq $old_support}]
}

# Copies the new netlist's driver of a net into the database, with its inputs, and returns the database net.
proc eco::copy_net {new_tag old_tag net} {
  variable copied
  variable driver
  variable master
  variable kind
  variable pins
  variable inputs
  variable outputs
  variable srcnet
  set block [ord::get_db_block]
  if {[info exists copied($net)]} {
    return $copied($net)
  }
  set key [net_key $new_tag $net]
  if {$key ne ""} {
    return [set copied($net) [old_source_net $old_tag $key]]
  }
  set twin [twin_net $old_tag [signature $new_tag $net]]
  if {$twin ne "" && [same_support $new_tag $net $old_tag $twin]} {
    return [set copied($net) [$block findNet $twin]]
  }
  lassign $driver($new_tag,$net) cell pin
  set master_name $master($new_tag,$cell)
  set inst [new_inst $master_name $cell]
  foreach output $outputs($master_name) {
    if {![dict exists $pins($new_tag,$cell) $output]} continue
    set out_net [new_net [dict get $pins($new_tag,$cell) $output]]
    connect $inst $output $out_net
    set copied([dict get $pins($new_tag,$cell) $output]) $out_net
  }
  foreach input $inputs($master_name) {
    if {![dict exists $pins($new_tag,$cell) $input]} continue
    connect $inst $input [copy_net $new_tag $old_tag [dict get $pins($new_tag,$cell) $input]]
  }
  return $copied($net)
}

# The database net of a source key that the old view did not reach.
proc eco::source_net {tag key} {
  set block [ord::get_db_block]
  if {[regexp {^port:(.*)$} $key -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name is not in the database"
    }
    return [$bterm getNet]
  }
  if {[regexp {^(.*)/([^/]+)$} $key -> cell pin]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      foreach candidate [$block getInsts] {
        if {[plain [$candidate getName]] eq $cell} {
          set inst $candidate
          break
        }
      }
    }
    if {$inst ne "NULL"} {
      set term [$inst findITerm $pin]
      if {[$term getNet] eq "NULL"} {
        $term connect [new_net [plain $cell]_$pin]
      }
      return [$term getNet]
    }
  }
  if {$key in {const0 const1}} {
    set tie [new_inst [expr {$key eq "const1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] tie]
    set net [new_net $key]
    connect $tie [expr {$key eq "const1" ? "H" : "L"}] $net
    return $net
  }
  error "source $key of the new netlist is not in the database"
}

# NEW REGISTERS
# Each new flop is the scan twin of the new netlist's flop, under its name. Its clock and scan enable are those of
# the existing flop whose name is closest, and it enters that flop's scan chain right after it.
proc eco::neighbour {tag cell} {
  variable cells
  variable master
  set best ""
  set best_length -1
  foreach other $cells($tag) {
    if {![string match SDFH* $master($tag,$other)]} continue
    set length 0
    set limit [expr {min([string length $cell], [string length $other])}]
    while {$length < $limit && [string index $cell $length] eq [string index $other $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $other
      set best_length $length
    }
  }
  return $best
}

proc eco::scan_successor {tag cell} {
  variable pins
  variable sinks
  variable master
  variable kind
  variable inputs
  variable outputs
  set front [list [pin_net $tag $cell QN]]
  while {[llength $front]} {
    set front [lassign $front net]
    if {![info exists sinks($tag,$net)]} continue
    foreach sink $sinks($tag,$net) {
      lassign $sink other pin
      if {$pin eq "SI"} {
        return $sink
      }
      set other_master $master($tag,$other)
      if {$kind($other_master) eq "comb" && [llength $inputs($other_master)] == 1} {
        lappend front [pin_net $tag $other [lindex $outputs($other_master) 0]]
      }
    }
  }
  error "no scan successor found after $cell"
}

proc eco::add_register {new_tag old_tag cell} {
  variable master
  variable handle
  variable pins
  variable new_insts
  set block [ord::get_db_block]
  set new_master $master($new_tag,$cell)
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $new_master -> drive flavor]} {
    error "new register $cell is a $new_master, which has no scan twin"
  }
  set next_to [neighbour $old_tag $cell]
  set neighbour_inst $handle($old_tag,$next_to)
  set name [string map {[ \\[ ] \\]} $cell]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  lappend new_insts $inst
  foreach pin {CLK SE} {
    connect $inst $pin [[$neighbour_inst findITerm $pin] getNet]
  }
  set output [new_net [plain $cell]_q]
  connect $inst QN $output

  lassign [scan_successor $old_tag $next_to] successor successor_pin
  set successor_term [$handle($old_tag,$successor) findITerm $successor_pin]
  set chain_net [$successor_term getNet]
  connect $inst SI $chain_net
  connect $handle($old_tag,$successor) $successor_pin $output
  # The model follows the chain, so a second flop next to the same neighbour goes after this one.
  set chain_name [$chain_net getName]
  set output_name [$output getName]
  set pins($old_tag,$cell) [dict create CLK [[[$inst findITerm CLK] getNet] getName] QN $output_name SI $chain_name]
  dict set pins($old_tag,$successor) $successor_pin $output_name
  set ::eco::sinks($old_tag,$chain_name) [lmap sink $::eco::sinks($old_tag,$chain_name) {
    expr {$sink eq [list $successor $successor_pin] ? [list $cell SI] : $sink}
  }]
  set ::eco::sinks($old_tag,$output_name) [list [list $successor $successor_pin]]
  set ::eco::driver($old_tag,$output_name) [list $cell QN]
  set master($old_tag,$cell) [[$inst getMaster] getName]
  set handle($old_tag,$cell) $inst
  lappend ::eco::cells($old_tag) $cell
  set ::eco::srcnet($old_tag,$cell/QN) $output_name
  return "new register $cell: clock [[[$inst findITerm CLK] getNet] getName], scan enable [[[$inst findITerm SE] getNet] getName], chain $next_to -> $cell -> $successor"
}

# DEAD LOGIC
# Combinational cells whose outputs no longer reach anything go, with their nets, until none is left.
proc eco::remove_dead {candidates} {
  variable removed_count
  set block [ord::get_db_block]
  set names [lmap inst $candidates {$inst getName}]
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master_name [[$inst getMaster] getName]
      master_info $master_name
      if {$::eco::kind($master_name) ne "comb"} continue
      set used 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set used 1
        }
      }
      if {$used} continue
      set dead_nets {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        if {[$term isOutputSignal]} {
          lappend dead_nets $net
        } else {
          set source [net_driver $net]
          if {$source ne ""} {
            lappend next [[$source getInst] getName]
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed_count
      foreach net $dead_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset ::eco::touched_nets [$net getName]
          odb::dbNet_destroy $net
        }
      }
    }
    set names $next
  }
}

# PLACEMENT
# A new cell goes to the mean place of the cells on its nets, leaving out nets of more than 16 pins (clock, scan
# enable). Cells that see only other new cells follow them over a few rounds.
proc eco::place_new {} {
  variable new_insts
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed {}
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      dict set placed $inst 1
    }
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
      if {[dict exists $placed $inst] && $round == 0} continue
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {$other_inst in $new_insts && ![dict exists $placed $other_inst]} continue
          set box [$other_inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {![llength $xs]} continue
      set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
      set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
      error "new cell [$inst getName] has no placed cell on its nets"
    }
  }
}

# TRANSPLANT
# The new netlist and the loaded database are simulated with one set of random words on the registers, macro
# outputs and ports, which carry the same names in both, so an endpoint whose word differs has changed. Where the
# changed endpoints only see some inputs held by a new condition, the database gets a gate on each of those
# inputs. Otherwise their cones are copied. The report lists every endpoint and what was done.
proc eco_transplant {netlist prefix report} {
  set ::eco::prefix $prefix
  set ::eco::touched_nets {}
  set ::eco::new_insts {}
  set ::eco::removed_count 0
  array unset ::eco::copied
  array unset ::eco::twins
  array unset ::eco::sig
  array unset ::eco::source_sigs
  expr {srand(20261225)}

  set cell_count [eco::read_netlist $netlist new]
  eco::read_block old
  lassign [eco::compare new old] changed added removed
  set handle [open $report w]
  fconfigure $handle -buffering line
  puts $handle "new netlist $netlist, $cell_count cells"
  puts $handle "changed endpoints [llength $changed]"
  foreach key $changed {
    puts $handle "  changed $key"
  }
  set added_registers {}
  set added_keys {}
  foreach key $added {
    lassign [dict get $::eco::endpoints_of(new) $key] cell pin
    if {[string match gate:* $key]} {
      puts $handle "  clock gate only in the new netlist $key"
      continue
    }
    if {$cell ne "" && [string match DFF* $::eco::master(new,$cell)]} {
      if {$cell ni $added_registers} {
        lappend added_registers $cell
      }
    }
    lappend added_keys $key
    puts $handle "  added $key"
  }
  set removed_registers {}
  foreach key $removed {
    if {[string match gate:* $key]} {
      puts $handle "  clock gate only in the database $key"
      continue
    }
    lassign [dict get $::eco::endpoints_of(old) $key] cell
    if {$cell ne "" && $cell ni $removed_registers} {
      lappend removed_registers $cell
    }
  }
  foreach cell $removed_registers {
    puts $handle "  register only in the database $cell"
  }

  # Gated inputs first. What they leave unmatched, and every new register, gets its cone copied.
  set gate_count 0
  set copy_keys $changed
  if {[llength $changed]} {
    set plan [eco::find_gating new old $changed]
    if {[dict size $plan]} {
      dict for {control entry} $plan {
        lassign $entry active_value constant gated group
        puts $handle "gating: control $control active at $active_value holds [llength $gated] inputs at $constant for [llength $group] endpoints"
        foreach source $gated {
          puts $handle "  gated $source"
        }
      }
      eco::apply_gating old $plan
      set gate_count [llength $::eco::new_insts]
      set copy_keys {}
    } else {
      puts $handle "gating: none fits, cones are copied"
    }
  }

  foreach cell $added_registers {
    puts $handle [eco::add_register new old $cell]
  }
  set old_cells {}
  set block [ord::get_db_block]
  foreach key [concat $copy_keys $added_keys] {
    lassign [dict get $::eco::endpoints_of(new) $key] cell pin net
    if {$cell eq ""} {
      error "changed output port $key is not handled"
    }
    if {[dict exists $::eco::endpoints_of(old) $key]} {
      lassign [dict get $::eco::endpoints_of(old) $key] cell pin old_net
      lappend old_cells {*}[lindex [eco::cone old [list $old_net]] 0]
    }
    if {![info exists ::eco::handle(old,$cell)]} {
      error "endpoint $key: cell $cell is not in the database"
    }
    set target [eco::copy_net new old $net]
    eco::connect $::eco::handle(old,$cell) $pin $target
  }

  set candidates {}
  foreach cell [lsort -unique $old_cells] {
    if {[info exists ::eco::handle(old,$cell)]} {
      lappend candidates $::eco::handle(old,$cell)
    }
  }
  foreach name [dict keys $::eco::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set source [net_driver $net]
      if {$source ne ""} {
        lappend candidates [$source getInst]
      }
    }
  }
  eco::remove_dead [lsort -unique $candidates]

  foreach cell $removed_registers {
    puts $handle "  kept $cell: registers are not removed by the transplant"
  }
  set summary [list changed [llength $changed] added [llength $added_keys] new_registers [llength $added_registers] \
    gating_cells $gate_count new_cells [llength $::eco::new_insts] removed_cells $::eco::removed_count \
    touched_nets [dict size $::eco::touched_nets]]
  puts $handle "summary $summary"
  close $handle
  eco::place_new
  return $summary
}

# Checks the edited database against the new netlist by simulation with fresh words. Returns the keys that differ.
proc eco_verify {netlist} {
  array unset ::eco::sig
  array unset ::eco::source_sigs
  expr {srand(7)}
  eco::read_netlist $netlist new
  eco::read_block old
  lassign [eco::compare new old] changed added removed
  return [concat $changed [lmap key $added {expr {[string match gate:* $key] ? [continue] : $key}}]]
}

# Wires of every net whose pins the transplant changed, and of removed cells' nets, are taken out for rerouting.
proc eco_unroute_touched {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::eco::touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_new_insts {} {
  return [lmap inst $::eco::new_insts {expr {[catch {$inst getName}] ? [continue] : $inst}}]
}

# PARASITICS OF THE CHANGED NETS
# Nets on the new cells and nets whose pins the edit changed are estimated from the placement; every other net keeps
# the base's extraction. Read as it stands, the extraction would leave the new nets without wire and the changed
# ones without resistance to the pins it does not name, as it did to 39 nets in the first touch-up's repair.
proc eco_changed_nets {} {
  set names [dict keys $::eco::touched_nets]
  foreach inst [eco_new_insts] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Reading an extraction drops the placement estimate of every net that it does not name, which left the changed
# nets with no wire at all. Their estimates are therefore written out, appended to the rest of the base's
# extraction in its units, and the result is read alone.
proc eco_estimate_changed_nets {spef kept_spef} {
  set names [eco_changed_nets]
  set dropped [eco_spef_without $spef $kept_spef $names]
  set estimate [file rootname $kept_spef]_estimate.spef
  estimate_parasitics -placement -spef_file $estimate
  set estimated [eco_spef_append [file rootname $estimate]_slow.spef $kept_spef $names]
  # Coupling capacitors to the nets left out warn once each.
  suppress_message STA 1650
  read_spef -corner slow $kept_spef
  read_spef -corner fast $kept_spef
  unsuppress_message STA 1650
  file delete $kept_spef [file rootname $estimate]_slow.spef [file rootname $estimate]_fast.spef
  read_flow_constraints
  return [list changed [llength $names] estimated $estimated of_them_extracted $dropped]
}

proc eco_spef_units {file} {
  set scale {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3}
  set units {}
  set handle [open $file]
  while {[gets $handle line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*(C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      if {![dict exists $scale $unit]} {
        close $handle
        error "$file: unknown unit $unit"
      }
      dict set units $kind [expr {$value * [dict get $scale $unit]}]
    }
  }
  close $handle
  if {![dict exists $units C] || ![dict exists $units R]} {
    error "$file: no capacitance or resistance unit"
  }
  return $units
}

# Appends the named nets' sections of one SPEF to another, scaling capacitance and resistance to the target's
# units. Returns the number of nets appended.
proc eco_spef_append {source target names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set from [eco_spef_units $source]
  set to [eco_spef_units $target]
  set c_scale [expr {[dict get $from C] / [dict get $to C]}]
  set r_scale [expr {[dict get $from R] / [dict get $to R]}]
  set in [open $source]
  set out [open $target a]
  set copying 0
  set section ""
  set count 0
  while {[gets $in line] >= 0} {
    if {!$copying} {
      if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total] && [dict exists $wanted [string map {\\ {}} $name]]} {
        set copying 1
        set section ""
        incr count
        puts $out "*D_NET $name [format %.6g [expr {$total * $c_scale}]]"
      }
      continue
    }
    if {$line eq "*END"} {
      set copying 0
    } elseif {[string match {\**} $line]} {
      set section [string trim $line]
    } elseif {$section in {*CAP *RES} && [string is digit [string index $line 0]]} {
      # Names carry backslashes, so the line is edited as text, not as a list.
      set line [string trimright $line]
      set split [string last " " $line]
      set scale [expr {$section eq "*CAP" ? $c_scale : $r_scale}]
      set line "[string range $line 0 $split][format %.6g [expr {[string range $line $split+1 end] * $scale}]]"
    }
    puts $out $line
  }
  close $in
  close $out
  return $count
}

# TIMING OF THE NEW LOGIC
# Paths through the new cells are checked at the slow corner for setup and at both corners for hold.
proc eco_new_logic_nets {} {
  set through {}
  foreach inst [eco_new_insts] {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend through [[$term getNet] getName]
      }
    }
  }
  return $through
}

proc eco_new_logic_slack {} {
  set through [eco_new_logic_nets]
  if {![llength $through]} {
    return {setup {} hold {} hold_slow {}}
  }
  set through [get_nets $through]
  set result {}
  foreach {check delay corner} {setup max slow hold min fast hold_slow min slow} {
    set path [lindex [find_timing_paths -through $through -path_delay $delay -corner $corner -sort_by_slack] 0]
    dict set result $check [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
  return $result
}

# Hold is mended only at the endpoints that paths through the new cells reach, one endpoint at a time, with the
# resizer's own hold buffers and their setup check. Its whole-design hold repair would act on every endpoint under
# the margin: on the first touched-up base, ECO 2's plan repaired 132 endpoints with 141 buffers, mostly the base's
# own paths, for one new path at -42 ps.
proc eco_repair_new_hold {setup_margin hold_margin} {
  set through [get_nets [eco_new_logic_nets]]
  set mended {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -through $through -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input"} {
          dict set ends [get_full_name $pin] $pin
        }
      }
    }
    if {![dict size $ends]} break
    dict for {name pin} $ends {
      rsz::repair_hold_pin $pin [sta::time_ui_sta $setup_margin] [sta::time_ui_sta $hold_margin] 0 20 1
      dict set mended $name 1
    }
  }
  return [dict size $mended]
}

proc eco_repair_new_logic {setup_margin hold_margin} {
  set before [eco_new_logic_slack]
  set repairs {}
  set setup [dict get $before setup]
  if {$setup ne "" && $setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    lappend repairs setup
  }
  set hold [tcl::mathfunc::min {*}[lmap key {hold hold_slow} {
    expr {[dict get $before $key] eq "" ? 1e9 : [dict get $before $key]}}]]
  if {$hold < $hold_margin} {
    lappend repairs "hold at [eco_repair_new_hold $setup_margin $hold_margin] endpoints"
  }
  set after [eco_new_logic_slack]
  puts "new logic slack before repair $before, after $after, repaired [expr {[llength $repairs] ? $repairs : {nothing}}]"
  return [list before $before after $after repaired $repairs]
}

# REGISTER NAMES
# Synthesis can number the flops of an array of vectors by element and bit or by flat position, and a change
# elsewhere in the design can switch between the two. The ECO synthesis gives such flops their base names again.
# An array whose flops still match the database's only by flat position or with two indices swapped stops the
# edit, because the transplant would otherwise add it a second time under the new names.
proc eco::register_names {tag} {
  variable cells
  variable master
  set groups {}
  foreach cell $cells($tag) {
    if {![regexp {^(DFF|SDF)} $master($tag,$cell)]} continue
    if {![regexp {^([^\[]+)((?:\[\d+\])+)(.*)$} $cell -> stem indices suffix]} continue
    set tuple [regexp -all -inline {\d+} $indices]
    dict set groups $stem [join $tuple ,] [list $suffix $cell]
  }
  return $groups
}

# Pairs old and new names of one array whose bits are numbered differently: by the flat position of each bit in
# row-major order, or with two indices swapped. Every pair must carry the same cell suffix.
proc eco::flat_positions {bits swap} {
  set sizes {}
  dict for {tuple entry} $bits {
    set indices [split $tuple ,]
    if {$swap} {
      set indices [lreverse $indices]
    }
    set position 0
    foreach index $indices {
      if {[llength $sizes] <= $position} {
        lappend sizes 0
      }
      lset sizes $position [expr {max([lindex $sizes $position], $index + 1)}]
      incr position
    }
  }
  set result {}
  dict for {tuple entry} $bits {
    set indices [split $tuple ,]
    if {$swap} {
      set indices [lreverse $indices]
    }
    set flat 0
    foreach index $indices size $sizes {
      set flat [expr {$flat * $size + $index}]
    }
    dict set result $flat $entry
  }
  return $result
}

proc eco::index_pairs {old_bits new_bits order} {
  set old_flat [flat_positions $old_bits [expr {$order eq "swapped"}]]
  set new_flat [flat_positions $new_bits 0]
  if {[dict size $old_flat] != [dict size $old_bits] || [dict size $new_flat] != [dict size $new_bits]} {
    return {}
  }
  set pairs {}
  dict for {flat entry} $old_flat {
    if {![dict exists $new_flat $flat] || [lindex [dict get $new_flat $flat] 0] ne [lindex $entry 0]} {
      return {}
    }
    if {[lindex $entry 1] ne [lindex [dict get $new_flat $flat] 1]} {
      lappend pairs [lindex $entry 1] [lindex [dict get $new_flat $flat] 1]
    }
  }
  return $pairs
}

proc eco_check_register_names {netlist report} {
  eco::read_netlist $netlist new
  eco::read_block old
  set new_groups [eco::register_names new]
  set old_groups [eco::register_names old]
  set handle [open $report w]
  set count 0
  dict for {stem old_bits} $old_groups {
    if {![dict exists $new_groups $stem]} continue
    set new_bits [dict get $new_groups $stem]
    set identity 1
    dict for {tuple entry} $old_bits {
      if {![dict exists $new_bits $tuple] || [lindex [dict get $new_bits $tuple] 0] ne [lindex $entry 0]} {
        set identity 0
        break
      }
    }
    if {$identity || [dict size $old_bits] != [dict size $new_bits]} continue
    foreach order {flat swapped} {
      set pairs [eco::index_pairs $old_bits $new_bits $order]
      if {[llength $pairs]} {
        puts $handle "$stem: [expr {[llength $pairs] / 2}] flops named otherwise in the netlist, paired [expr {$order eq "flat" ? "by flat position" : "with the two indices swapped"}]"
        foreach {old_name new_name} $pairs {
          puts $handle "  $old_name -> $new_name"
        }
        incr count [expr {[llength $pairs] / 2}]
        break
      }
    }
  }
  puts $handle "flops named otherwise $count"
  close $handle
  if {$count} {
    error "$count flops of the database carry other names in $netlist, listed in $report"
  }
}

# Buffers that the repair adds take the level's prefix as well, so that one pattern finds every cell that an ECO
# adds apart from its new registers, which keep the netlist's names.
proc eco_name_repair_cells {snapshot prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst] || [dict exists $snapshot [$inst getName]] || $inst in $::eco::new_insts} continue
    $inst rename [eco::unique_name ${prefix}_[$inst getName]]
    incr count
  }
  return $count
}

# CHANGED CELLS
# Every cell against the snapshot taken before the edit, fill left out as there. A cell counts as moved when its
# place or orientation changed and as resized when its master did. The list names each cell with its master.
proc eco_cell_changes {snapshot list_file} {
  set changes [dict create added {} removed {} moved {} resized {}]
  set present {}
  set handle [open $list_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      puts $handle "added $name $master"
      continue
    }
    lassign [dict get $snapshot $name] old_master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
      puts $handle "moved $name $master"
    }
    if {$old_master ne $master} {
      dict lappend changes resized $name
      puts $handle "resized $name $old_master $master"
    }
  }
  dict for {name entry} $snapshot {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
      puts $handle "removed $name [lindex $entry 0]"
    }
  }
  close $handle
  return [join [lmap {kind names} $changes {string cat "$kind [llength $names]"}] ", "]
}
