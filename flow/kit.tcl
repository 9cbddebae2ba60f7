# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LVT comes first, so flops, ties, taps and clock buffers are LVT.
set vt_flavors {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

proc stdcell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_libs {} {
  global lib_dir macro_masters
  return [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
}

# DESIGN AND BUILD
set design mesite_tlm
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
