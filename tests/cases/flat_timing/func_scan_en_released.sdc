# Bad input for make flat-timing-selftest: the functional SDC with scan_en released after it, so
# that the SE pins are no longer held at 0 and the scan-input exception has no ground.
source constraints/re_top_func.sdc
unset_case_analysis [get_ports scan_en]
