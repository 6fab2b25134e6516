# Flow constraints: the functional mode with scan_en left free
set ::flow_scan 1
source constraints/re_top_func.sdc
