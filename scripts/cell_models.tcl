# The kit file makes a report folder under BUILD_DIR, so point it at the cell folder.
set cells_dir build/cells
set ::env(BUILD_DIR) $cells_dir
source flow/kit.tcl

# LIBERTY FUNCTIONS
# Combinational cells and flops come from the function and ff groups of the slow libraries. The clock gates are
# described by a state table, which read_liberty skips, so they are written below.
foreach lib [stdcell_libs SS] {
  yosys read_liberty -ignore_miss_func $lib
}
yosys opt_clean -purge
yosys write_verilog -noattr $cells_dir/liberty_cells.v

set handle [open $cells_dir/liberty_cells.v]
set liberty_models [read $handle]
close $handle
set modelled {}
foreach {match name} [regexp -all -inline -line {^module ([A-Za-z0-9_]+)\(} $liberty_models] {
  dict set modelled $name 1
}

# CLOCK GATES
# Every cell left out must be a latch-based clock gate with the pins of ICGx1, or the models would be incomplete.
set summary [exec zgrep -h -E {^  cell \(|^    clock_gating_integrated_cell|^    pin \(} {*}[stdcell_libs SS]]
set cell_pins {}
set clock_gates {}
foreach line [split $summary \n] {
  if {[regexp {^  cell \(([A-Za-z0-9_]+)\)} $line match cell]} {
    dict set cell_pins $cell {}
  } elseif {[regexp {^    pin \(([A-Za-z0-9_]+)\)} $line match pin]} {
    dict lappend cell_pins $cell $pin
  } elseif {[regexp {clock_gating_integrated_cell : latch_posedge_precontrol;} $line]} {
    lappend clock_gates $cell
  }
}
dict for {cell pins} $cell_pins {
  if {[dict exists $modelled $cell]} continue
  if {$cell ni $clock_gates} {
    error "no model for $cell"
  }
  if {[lsort $pins] ne {CLK ENA GCLK IQ SE}} {
    error "clock gate $cell has pins $pins"
  }
  dict set modelled $cell 1
}
if {![llength $clock_gates]} {
  error "no clock gate found in the libraries"
}

# The enable is held while CLK is high, so GCLK carries only whole pulses.
set gate_models {}
foreach name $clock_gates {
  append gate_models [string map [list @NAME@ $name] {
module @NAME@(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  /* verilator lint_on LATCH */
  assign GCLK = CLK & enable_latched;
endmodule
}]
}

# PHYSICAL-ONLY CELLS
# Tap, decap and filler cells have supply pins only. They are modelled as empty modules, so a netlist that lists
# them still elaborates.
set physical_models {}
foreach vt {L R SL} {
  set handle [open $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set macro {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO ([A-Za-z0-9_]+)} $line match macro]} {
      set pins {}
    } elseif {$macro ne {} && [regexp {^  PIN ([A-Za-z0-9_]+)} $line match pin]} {
      lappend pins $pin
    } elseif {$macro ne {} && $line eq "END $macro"} {
      if {![dict exists $modelled $macro]} {
        if {[llength [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]]} {
          error "$macro has signal pins but no Liberty model"
        }
        append physical_models "\nmodule ${macro}();\nendmodule\n"
        dict set modelled $macro 1
      }
      set macro {}
    }
  }
  close $handle
}

# MODEL FILE
# The file is renamed into place, so a simulation started meanwhile never reads half of it.
set handle [open $cells_dir/asap7_cells.v.new w]
puts -nonewline $handle $liberty_models
puts -nonewline $handle $gate_models
puts -nonewline $handle $physical_models
close $handle
file rename -force $cells_dir/asap7_cells.v.new $cells_dir/asap7_cells.v
file delete $cells_dir/liberty_cells.v
puts "[dict size $modelled] cell models, [llength $clock_gates] of them clock gates, in $cells_dir/asap7_cells.v"

# SEQUENTIAL CELL CHECK
# A bench for every flop and clock gate of the three flavours, run by the make target on the file just written.
set flops [lsort [regexp -all -inline -line {^module (?:SDFH|DFFHQN|DFFASRHQN)x[0-9]+_ASAP7_75t_(?:L|R|SL)\(} $liberty_models]]
set flops [lmap match $flops {regsub {^module (\S+)\($} $match {\1}}]
set bench "`timescale 1ns/1ps\nmodule asap7_cells_check;\n  reg CLK = 0, D = 0, SE = 0, SI = 0, ENA = 0, RESETN = 1, SETN = 1;\n  integer errors = 0;\n"
foreach name [concat $flops $clock_gates] {
  append bench "  wire out_$name;\n"
  switch -glob $name {
    SDFH* {append bench "  $name cell_$name (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(out_$name));\n"}
    DFFHQN* {append bench "  $name cell_$name (.CLK(CLK), .D(D), .QN(out_$name));\n"}
    DFFASRHQN* {append bench "  $name cell_$name (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(out_$name));\n"}
    ICG* {append bench "  $name cell_$name (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(out_$name));\n"}
  }
}
append bench {
  task expect_output(input string name, input actual, input expected);
    if (actual !== expected) begin
      $display("CELL FAIL %s is %b, expected %b (CLK %b D %b SE %b SI %b ENA %b RESETN %b SETN %b)",
               name, actual, expected, CLK, D, SE, SI, ENA, RESETN, SETN);
      errors = errors + 1;
    end
  endtask

  task clock_edge;
    begin
      #1 CLK = 1;
      #1;
    end
  endtask

  integer pattern;
  initial begin
}
append bench "    for (pattern = 0; pattern < 8; pattern = pattern + 1) begin\n"
append bench "      CLK = 0; {D, SE, SI} = pattern\[2:0\];\n      clock_edge;\n"
foreach name $flops {
  switch -glob $name {
    SDFH* {append bench "      expect_output(\"$name\", out_$name, !(SE ? SI : D));\n"}
    default {append bench "      expect_output(\"$name\", out_$name, !D);\n"}
  }
}
append bench "      #1 CLK = 0; D = !D; SI = !SI; #1;\n"
foreach name $flops {
  switch -glob $name {
    SDFH* {append bench "      expect_output(\"$name\", out_$name, !(SE ? !SI : !D));\n"}
    default {append bench "      expect_output(\"$name\", out_$name, D);\n"}
  }
}
append bench "    end\n\n"
append bench "    D = 1; clock_edge; RESETN = 0; #1;\n"
foreach name [lsearch -all -inline $flops DFFASR*] {
  append bench "    expect_output(\"$name\", out_$name, 1'b1);\n"
}
append bench "    RESETN = 1; #1 CLK = 0; D = 0; #1 SETN = 0; #1;\n"
foreach name [lsearch -all -inline $flops DFFASR*] {
  append bench "    expect_output(\"$name\", out_$name, 1'b0);\n"
}
append bench "    clock_edge;\n"
foreach name [lsearch -all -inline $flops DFFASR*] {
  append bench "    expect_output(\"$name\", out_$name, 1'b0);\n"
}
append bench "    SETN = 1; #1 CLK = 0; #1;\n\n"
foreach {enable test} {0 0 1 0 0 1} {
  append bench "    ENA = $enable; SE = $test; #1 CLK = 1; #1;\n"
  foreach name $clock_gates {
    append bench "    expect_output(\"$name\", out_$name, 1'b[expr {$enable || $test}]);\n"
  }
  append bench "    ENA = [expr {!$enable}]; SE = [expr {!$test}]; #1;\n"
  foreach name $clock_gates {
    append bench "    expect_output(\"$name\", out_$name, 1'b[expr {$enable || $test}]);\n"
  }
  append bench "    #1 CLK = 0; #1;\n"
  foreach name $clock_gates {
    append bench "    expect_output(\"$name\", out_$name, 1'b0);\n"
  }
}
append bench "\n    if (errors == 0) \$display(\"CELL CHECK PASS [llength $flops] flops [llength $clock_gates] clock gates\");\n"
append bench "    else \$display(\"CELL CHECK FAIL %0d errors\", errors);\n    \$finish;\n  end\n\nendmodule\n"
set handle [open $cells_dir/asap7_cells_check.v w]
puts -nonewline $handle $bench
close $handle
