# best_slot is not part of the key
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top re_lane_cost rtl/re_tables_pkg.sv rtl/re_lane_pkg.sv rtl/re_lane_cost.sv
proc
opt_clean
sat -tempinduct -set-init-zero -seq 1 -prove best[1:0] best_slot[1:0]
