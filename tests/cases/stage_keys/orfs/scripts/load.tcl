read_sdc $::env(SDC_FILE)
