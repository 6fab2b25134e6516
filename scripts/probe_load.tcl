# Diagnostic probes (scripts/probe_*.tcl), not part of the build or CI: the common loading. Reads the
# Liberty files that PROBE_LIBS names (the loaded corner's LVT, RVT and SLVT NLDM libraries and
# fakeram7_128x64.lib), DB (a 6_final.odb) with the .sdc and .spef beside it, with propagated clocks.
# Run: PLATFORM_DIR=... PROBE_LIBS="..." DB=... openroad -no_init -exit scripts/probe_NAME.tcl
# (runs/probe_thirteenth_pass.txt).
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(PROBE_LIBS) {
  read_liberty $library
}
read_db $::env(DB)
read_sdc [file rootname $::env(DB)].sdc
read_spef [file rootname $::env(DB)].spef
set_propagated_clock [all_clocks]
