// Rate estimator lane partition.
// The lane reads one MB at a time from its staging buffer, walks the four inter shapes with the
// standard predictor and CABAC rates of its live context states, and returns one decision beat per
// shape. The final decision then commits the chosen shape's states and neighbour data. MVD_ENGINES
// sets how many mvd components are priced per cycle.
module re_lane
  import re_lane_pkg::*;
#(
  parameter int MVD_ENGINES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         stg_valid,
  output logic         stg_release,
  output logic         stg_rd_en,
  output logic [7:0]   stg_rd_addr,
  input  logic [63:0]  stg_rd_data,

  output logic         ldec_valid,
  output logic [112:0] ldec_data,
  input  logic         ldec_credit,

  input  logic         lfin_valid,
  input  logic [15:0]  lfin_data,
  output logic         lfin_drop,
  output logic         lmb_done,
  output logic         lbusy
);

  localparam int ISSUE = (8 + MVD_ENGINES - 1) / MVD_ENGINES;
  localparam int BEAT_CYCLES = (ISSUE > 3) ? ISSUE : 3;

  // Chains are stitched in the flow
  assign scan_out = 4'd0;

  // The reset input is registered like every other boundary signal before it fans out
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic               hdr_valid;
  logic [63:0]        hdr_word;
  logic [15:0]        hdr_lambda;
  logic               hdr_take;
  logic               beat_valid;
  logic [191:0]       beat_words;
  logic               beat_pop;
  logic               fetch_busy;

  header_t            hdr;
  logic [15:0]        lambda;
  logic [3:0]         tag;

  logic               line_start;
  logic               line_done;
  logic               line_write;
  walk_t              s0_walk;
  walk_t              s2_walk;
  logic               s0_load;
  logic               s1_load;
  logic               s2_load;
  nbr_t               s0_a;
  nbr_t               s0_b;
  nbr_t               s0_c;
  logic [1:0]         s0_ref_inc;
  logic               cap_en;
  logic               cap_lst;
  logic [3:0][25:0]   pmv;

  logic [3:0][13:0]   mvd_ax;
  logic [3:0][13:0]   mvd_ay;
  mvd_inc_t [3:0]     mvd_inc;
  logic [1:0]         mvd_ref_inc;

  logic               copy_en;
  logic [1:0]         copy_shape;
  logic [1:0]         copy_step;
  logic               copy_lst;
  logic [1:0]         copy_ref;
  logic [1:0]         copy_sub_type;
  logic [3:0]         copy_slot;
  place_t [3:0]       win_place;
  mvd_inc_t [3:0]     win_inc;
  logic [1:0]         win_ref_inc;

  logic [1:0]         el_shape;
  logic [1:0]         el_step;
  logic               el_lst;
  logic [1:0]         el_ref;
  logic [1:0]         el_sub_type;
  logic [1:0]         el_ref_inc;
  logic [3:0][3:0]    el_ax;
  logic [3:0][3:0]    el_ay;
  mvd_inc_t [3:0]     el_inc;

  logic [3:0][11:0]   choices;
  logic [7:0]         sub_types;
  logic [1:0]         part_lists;
  logic [1:0]         part_lists_8x16;
  logic               list_16x16;
  logic [1:0]         mb_inc;

  logic               init_start;
  logic               init_busy;
  logic               bank_init;
  logic               upd_valid;
  logic [1:0]         upd_bank;
  element_t           upd;
  logic               sb_valid;
  logic [3:0]         sb_en;
  logic [3:0]         sb_bin;
  logic               pre_start;
  logic               pre_done;
  logic [1:0]         price_shape;
  logic [23:0][7:0]   cost0;
  logic [23:0][7:0]   cost1;
  logic [5:0][6:0]    committed_mt;

  logic               mt_clear;
  logic [3:0]         mt_req;
  logic [3:0]         mt_done;
  logic [3:0][10:0]   mt_rate;
  logic               mt_valid;
  logic [1:0]         mt_bank;
  logic [2:0]         mt_slot;
  logic               mt_bin;
  logic [1:0]         bin_ref_inc;
  logic [1:0]         bin_nref;
  logic [1:0]         bin_sub_type;
  logic               bin_lst;
  logic [3:0][9:0]    ref_rate;
  logic [10:0]        sub_rate;

  logic [MVD_ENGINES-1:0]        eng_comp;
  logic [MVD_ENGINES-1:0][13:0]  eng_abs;
  logic [MVD_ENGINES-1:0][1:0]   eng_inc;
  logic [MVD_ENGINES-1:0][11:0]  eng_rate;

  logic               mb_clear;
  logic               step_done;
  logic [1:0]         step_shape;
  logic [1:0]         step_index;
  logic [3:0]         shape_ready;
  logic [3:0][31:0]   shape_j;
  logic [3:0][19:0]   shape_r;
  logic [3:0][19:0]   shape_d;
  logic               final_ok;
  logic               sent_last;

  logic               fin_accept;
  logic               commit_go;
  logic [2:0]         commit_outcome;
  logic [3:0]         commit_col_zero;
  logic [4:0]         commit_intra;

  re_lane_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .stg_valid  (stg_valid),
    .stg_release(stg_release),
    .stg_rd_en  (stg_rd_en),
    .stg_rd_addr(stg_rd_addr),
    .stg_rd_data(stg_rd_data),
    .hdr_valid  (hdr_valid),
    .hdr_word   (hdr_word),
    .hdr_lambda (hdr_lambda),
    .hdr_take   (hdr_take),
    .beat_valid (beat_valid),
    .beat_words (beat_words),
    .beat_pop   (beat_pop),
    .busy       (fetch_busy)
  );

  re_lane_seq #(
    .BEAT_CYCLES(BEAT_CYCLES)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_q),
    .hdr_valid      (hdr_valid),
    .hdr_word       (hdr_word),
    .hdr_lambda     (hdr_lambda),
    .hdr_take       (hdr_take),
    .beat_valid     (beat_valid),
    .beat_pop       (beat_pop),
    .hdr            (hdr),
    .lambda         (lambda),
    .tag            (tag),
    .line_start     (line_start),
    .line_done      (line_done),
    .s0_walk        (s0_walk),
    .s2_walk        (s2_walk),
    .s0_load        (s0_load),
    .s1_load        (s1_load),
    .s2_load        (s2_load),
    .cap_en         (cap_en),
    .cap_lst        (cap_lst),
    .el_shape       (el_shape),
    .el_step        (el_step),
    .el_lst         (el_lst),
    .el_ref         (el_ref),
    .el_sub_type    (el_sub_type),
    .el_ref_inc     (el_ref_inc),
    .el_ax          (el_ax),
    .el_ay          (el_ay),
    .el_inc         (el_inc),
    .init_start     (init_start),
    .init_busy      (init_busy),
    .bank_init      (bank_init),
    .upd_valid      (upd_valid),
    .upd_bank       (upd_bank),
    .upd            (upd),
    .sb_valid       (sb_valid),
    .sb_en          (sb_en),
    .sb_bin         (sb_bin),
    .pre_start      (pre_start),
    .pre_done       (pre_done),
    .mt_clear       (mt_clear),
    .mt_req         (mt_req),
    .mt_done        (mt_done),
    .mb_clear       (mb_clear),
    .step_done      (step_done),
    .step_shape     (step_shape),
    .step_index     (step_index),
    .shape_ready    (shape_ready),
    .final_ok       (final_ok),
    .sent_last      (sent_last),
    .lfin_valid     (lfin_valid),
    .lfin_data      (lfin_data),
    .lfin_drop      (lfin_drop),
    .lmb_done       (lmb_done),
    .lbusy          (lbusy),
    .fetch_busy     (fetch_busy),
    .fin_accept     (fin_accept),
    .commit_go      (commit_go),
    .commit_outcome (commit_outcome),
    .commit_col_zero(commit_col_zero),
    .commit_intra   (commit_intra)
  );

  re_lane_nbr u_nbr (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .hdr            (hdr),
    .line_start     (line_start),
    .line_done      (line_done),
    .s0_walk        (s0_walk),
    .s0_a           (s0_a),
    .s0_b           (s0_b),
    .s0_c           (s0_c),
    .s0_ref_inc     (s0_ref_inc),
    .cap_en         (cap_en),
    .cap_lst        (cap_lst),
    .cap_pmv        (pmv),
    .copy_en        (copy_en),
    .copy_shape     (copy_shape),
    .copy_step      (copy_step),
    .copy_lst       (copy_lst),
    .copy_ref       (copy_ref),
    .copy_sub_type  (copy_sub_type),
    .copy_ref_inc   (win_ref_inc),
    .copy_place     (win_place),
    .copy_inc       (win_inc),
    .el_shape       (el_shape),
    .el_step        (el_step),
    .el_lst         (el_lst),
    .el_ref         (el_ref),
    .el_sub_type    (el_sub_type),
    .el_ref_inc     (el_ref_inc),
    .el_ax          (el_ax),
    .el_ay          (el_ay),
    .el_inc         (el_inc),
    .choices        (choices),
    .sub_types      (sub_types),
    .part_lists     (part_lists),
    .part_lists_8x16(part_lists_8x16),
    .list_16x16     (list_16x16),
    .mb_inc         (mb_inc),
    .commit_go      (commit_go),
    .commit_outcome (commit_outcome),
    .commit_col_zero(commit_col_zero),
    .line_write     (line_write)
  );

  re_lane_pred u_pred (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .s0_load     (s0_load),
    .s0_walk     (s0_walk),
    .s0_a        (s0_a),
    .s0_b        (s0_b),
    .s0_c        (s0_c),
    .s0_ref_inc  (s0_ref_inc),
    .s1_load     (s1_load),
    .s2_load     (s2_load),
    .beat_words  (beat_words),
    .pmv         (pmv),
    .mvd_ax      (mvd_ax),
    .mvd_ay      (mvd_ay),
    .mvd_inc     (mvd_inc),
    .mvd_ref_inc (mvd_ref_inc),
    .win_shape3  (copy_shape == 2'd3),
    .win_sub_type(copy_sub_type),
    .win_slot    (copy_slot),
    .win_ref     (copy_ref),
    .win_place   (win_place),
    .win_inc     (win_inc),
    .win_ref_inc (win_ref_inc)
  );

  for (genvar e = 0; e < MVD_ENGINES; e++) begin : gen_engine
    re_lane_mvd u_mvd (
      .clk    (clk),
      .comp   (eng_comp[e]),
      .abs_mvd(eng_abs[e]),
      .inc0   (eng_inc[e]),
      .cost0  (cost0[13:0]),
      .cost1  (cost1[13:0]),
      .rate   (eng_rate[e])
    );
  end

  re_lane_bin u_bin (
    .clk            (clk),
    .rst_n          (rst_q),
    .b_slice        (hdr.b_slice),
    .ref_cost0      (cost0[19:14]),
    .ref_cost1      (cost1[19:14]),
    .sub_cost0      (cost0[23:20]),
    .sub_cost1      (cost1[23:20]),
    .ref_inc        (bin_ref_inc),
    .nref           (bin_nref),
    .sub_type       (bin_sub_type),
    .lst            (bin_lst),
    .ref_rate       (ref_rate),
    .sub_rate       (sub_rate),
    .mt_clear       (mt_clear),
    .mt_req         (mt_req),
    .mb_inc         (mb_inc),
    .list_16x16     (list_16x16),
    .part_lists     (part_lists),
    .part_lists_8x16(part_lists_8x16),
    .committed_mt   (committed_mt),
    .mt_rate        (mt_rate),
    .mt_done        (mt_done),
    .mt_valid       (mt_valid),
    .mt_bank        (mt_bank),
    .mt_slot        (mt_slot),
    .mt_bin         (mt_bin)
  );

  re_lane_ctx u_ctx (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .b_slice       (hdr.b_slice),
    .init_start    (init_start),
    .init_idc      (hdr.idc),
    .init_qp       (hdr.qp),
    .init_busy     (init_busy),
    .bank_init     (bank_init),
    .el_valid      (upd_valid),
    .el_bank       (upd_bank),
    .el            (upd),
    .sb_valid      (sb_valid),
    .sb_en         (sb_en),
    .sb_bin        (sb_bin),
    .mt_valid      (mt_valid),
    .mt_bank       (mt_bank),
    .mt_slot       (mt_slot),
    .mt_bin        (mt_bin),
    .price_shape   (price_shape),
    .cost0         (cost0),
    .cost1         (cost1),
    .committed_mt  (committed_mt),
    .pre_start     (pre_start),
    .mb_inc        (mb_inc),
    .pre_done      (pre_done),
    .commit_go     (commit_go),
    .commit_outcome(commit_outcome),
    .commit_intra  (commit_intra)
  );

  re_lane_cost #(
    .ENGINES(MVD_ENGINES)
  ) u_cost (
    .clk          (clk),
    .rst_n        (rst_q),
    .mb_clear     (mb_clear),
    .lambda       (lambda),
    .b_slice      (hdr.b_slice),
    .nref0        (hdr.nref0),
    .nref1        (hdr.nref1),
    .s2_load      (s2_load),
    .s2_walk      (s2_walk),
    .beat_words   (beat_words),
    .mvd_ax       (mvd_ax),
    .mvd_ay       (mvd_ay),
    .mvd_inc      (mvd_inc),
    .mvd_ref_inc  (mvd_ref_inc),
    .eng_comp     (eng_comp),
    .eng_abs      (eng_abs),
    .eng_inc      (eng_inc),
    .eng_rate     (eng_rate),
    .price_shape  (price_shape),
    .bin_ref_inc  (bin_ref_inc),
    .bin_nref     (bin_nref),
    .bin_sub_type (bin_sub_type),
    .bin_lst      (bin_lst),
    .ref_rate     (ref_rate),
    .sub_rate     (sub_rate),
    .copy_en      (copy_en),
    .copy_shape   (copy_shape),
    .copy_step    (copy_step),
    .copy_lst     (copy_lst),
    .copy_ref     (copy_ref),
    .copy_sub_type(copy_sub_type),
    .copy_slot    (copy_slot),
    .step_done    (step_done),
    .step_shape   (step_shape),
    .step_index   (step_index),
    .mt_done      (mt_done),
    .mt_rate      (mt_rate),
    .shape_ready  (shape_ready),
    .shape_j      (shape_j),
    .shape_r      (shape_r),
    .shape_d      (shape_d)
  );

  re_lane_out u_out (
    .clk        (clk),
    .rst_n      (rst_q),
    .mb_clear   (mb_clear),
    .hdr        (hdr),
    .tag        (tag),
    .shape_ready(shape_ready),
    .shape_j    (shape_j),
    .shape_r    (shape_r),
    .shape_d    (shape_d),
    .choices    (choices),
    .sub_types  (sub_types),
    .final_ok   (final_ok),
    .ldec_credit(ldec_credit),
    .ldec_valid (ldec_valid),
    .ldec_data  (ldec_data),
    .sent_last  (sent_last)
  );

  // A final decision completes its commit three cycles after the lane's input flop took it: states
  // and registers are written at the end of the commit_go cycle, the line SRAMs one cycle later.
  // The history flops feed only these checks. The checks are armed once the lane has been seen in
  // reset: before that, a simulation that starts from a random power-up state (the top's gate-level
  // runs, where the lane's reset arrives some cycles after time zero) holds random history flops.
  // checks_armed starts at zero by its declaration, which no power-up state can override.
  logic accept_seen;
  logic commit_seen;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    accept_seen <= rst_q && fin_accept;
    commit_seen <= rst_q && commit_go;
    if (!rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_q && accept_seen) begin
      assert (commit_go);
    end
    if (checks_armed && rst_q && commit_seen) begin
      assert (line_write);
    end
  end

endmodule
