# Flow constraints: the functional mode with scan_en left free
set ::flow_scan 1
source constraints/re_lane_func.sdc
