proc extract_final {stem} {
  global platform_dir

  # The kit's LEF gives no via a resistance, and OpenRCX then counts each cut as a square of the metal below it,
  # which left about half of the net resistance out. The platform's set_layer_rc -via also writes its ohms per cut
  # into the cut layers, where OpenRCX reads them. The check stops the stage if a release drops that.
  set_parasitic_layers
  if {[[[ord::get_db_tech] findLayer V1] getResistance] <= 0} {
    error "the cut layers have no resistance for extraction"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stem.spef

  # The timer sees the extraction only through a SPEF, read once for each corner.
  read_spef -corner slow $stem.spef
  read_spef -corner fast $stem.spef
}
