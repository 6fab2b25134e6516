read_verilog $::env(VERILOG_FILES)
