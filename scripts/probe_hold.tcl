# Diagnostic probe: every hold endpoint under 10 ps at the loaded corner (lines: HOLD slack endpoint,
# ps). Loading in scripts/probe_load.tcl.
source [file join [file dirname [info script]] probe_load.tcl]
foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "HOLD %8.2f %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
