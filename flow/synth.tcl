yosys -import
source [file dirname [info script]]/kit.tcl

# LIBRARIES
set slow_libs [stdcell_libs SS]
foreach lib [concat $slow_libs [macro_libs]] {
  read_liberty -lib -overwrite $lib
}

# READ
set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $design {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# The core and port reset synchronizers see the same inputs. Keep their flops, or they merge into one.
setattr -set keep 1 {tlm_reset_sync$*/t:$*dff*}

# COARSE AND FINE
# No adder map, so adders reach ABC as plain logic. Their carry goes through a Kogge-Stone tree, which the
# one-cycle add-and-forward loop of the banks needs.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $carry_map
setattr -set keep 1 t:ICGx1_ASAP7_75t_L
synth -top $design -run fine:check -noabc -extra-map $carry_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# CLOCK GATES FROM ENABLES
# SE is tied low here. The floorplan stage moves it to scan_en, so the gates pass the clock while shifting.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the scan swap takes. The platform bars the
# smallest cells to ease routing.
set dont_use_args {}
foreach cell {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
# ABC maps for delay at the core_clk period over all three flavors, LVT first.
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_script "+&get -n;&st;&dch;&nf;"
for {set round 0} {$round < 5} {incr round} {
  append abc_script "&st;&syn2;&if -g -K 6;&synch2;&nf;"
}
append abc_script "&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script -D 888.9 -constr $constraint_file {*}$lib_args {*}$dont_use_args

# ABC crashes on the LVT libraries alone, so it maps over all flavors and every cell then takes its LVT twin,
# which has the same footprint. SLVT comes back only where timing repair needs it.
foreach flavor {R SL} {
  foreach type [tee -q -s result.string select -list-mod =*_ASAP7_75t_$flavor] {
    chtype -map $type [regsub "_$flavor\$" $type _L]
  }
}

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# REPORTS
set area_args $lib_args
foreach lib [macro_libs] {
  lappend area_args -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$area_args
