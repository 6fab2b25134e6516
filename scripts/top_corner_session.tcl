# Shared start of the diagnostic timing sessions on the top (make run with the top's config): one
# corner's Liberty (slow or fast), the database, the functional SDC with the clock tree taken as
# built, and propagated clocks. Each script then reads its own parasitics.
proc top_corner_session {corner odb} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $library
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc constraints/re_top_func.sdc
  set_propagated_clock [all_clocks]
}
