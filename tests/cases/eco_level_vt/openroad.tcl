# Stand-in for flow/openroad.tcl in the failing cases of flow/eco_level_vt.tcl: the cases need no timer.
