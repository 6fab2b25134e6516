# Bits only ever loaded with one value keep it
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top re_lane_cost rtl/re_tables_pkg.sv rtl/re_lane_pkg.sv rtl/re_lane_cost.sv
proc
opt_clean
sat -tempinduct -set-init-zero -set-init acc_present[0] 1 -set-init c_present[0] 1 -set-init b_ref[0] 1 -set-init b1_ref[0] 1 -set-init b2_ref[0] 1 -seq 1 -prove acc_present[0] 1 -prove c_present[0] 1 -prove b_ref[0] 1 -prove b1_ref[0] 1 -prove b2_ref[0] 1
sat -tempinduct -set-init-zero -seq 1 -prove a_ref[0] 0 -prove a1_ref[0] 0 -prove a2_ref[0] 0
