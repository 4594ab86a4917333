# =============================================================================
# views.tcl  Timing view and parasitics of one corner
# =============================================================================

set_thread_count $::env(VIEWS_THREADS)

# -----------------------------------------------------------------------------
# Corner libraries and final layout
# -----------------------------------------------------------------------------
# Only this corner's libraries and extraction are loaded, so that no figure
# of the other corner can reach its model.
foreach library $::env(VIEWS_CORNER_LIBS) {
  read_liberty $library
}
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
read_spef $::env(VIEWS_SPEF)

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------
# The constraints are read after the parasitics, because the port budgets
# count from the mean arrival of the extracted tree.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) -cell_name chn_top $::env(VIEWS_LIBERTY)
