# Timing view of one corner (VIEW_CORNER) and the abstract LEF of a placed or built block
# (VIEW_SOURCE), with the routed block's parasitics when VIEW_SPEF names them. Only that corner's Liberty is loaded: with several, every view gets the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)

# The views are read without the ports' driving cell, which write_timing_model would add to every
# arc, and keep the scan arcs for the top's shift mode.
set ::timing_views 1
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The top mirrors one lane (FN), which the abstract must allow; write_abstract_lef states no
  # symmetry.
  set source [open $lef]
  set text [read $source]
  close $source
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set sink [open $lef w]
  puts -nonewline $sink $text
  close $sink
}
