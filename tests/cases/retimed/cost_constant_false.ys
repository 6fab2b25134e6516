# acc_present[1] follows the number of references
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top re_lane_cost rtl/re_tables_pkg.sv rtl/re_lane_pkg.sv rtl/re_lane_cost.sv
proc
opt_clean
sat -tempinduct -set-init-zero -set-init acc_present[1] 1 -seq 1 -maxsteps 4 -prove acc_present[1] 1
