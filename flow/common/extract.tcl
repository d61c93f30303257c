# Extraction of a routed layout with the kit's rules for one corner (max RC
# at slow, min RC at fast, nominal at typical), as sign-off and flat timing
# read it, rather than with the flow's single nominal rule file. The timer
# sees the extraction only once it is read back.
proc extract_corner { corner spef } {
  set rules [dict get {slow max fast min typical nom} $corner]
  foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
  read_spef $spef
}
