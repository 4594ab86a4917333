# =============================================================================
# views.tcl  Parasitics of one corner
# =============================================================================

set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The database keeps the flow's estimate of 2 ohm a via, well below the
# kit's figures, so every cut layer takes this corner's value first.
foreach {layer ohms} $::env(VIEWS_CUT_RESISTANCE) {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "no cut layer $layer in the database"
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
