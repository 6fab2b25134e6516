# The step best's key equals best_ref, best_lst and best_sub_type
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top re_lane_cost rtl/re_tables_pkg.sv rtl/re_lane_pkg.sv rtl/re_lane_cost.sv
proc
opt_clean
sat -tempinduct -set-init-zero -seq 1 -prove best[1:0] best_ref -prove best[2] best_lst -prove best[4:3] best_sub_type
