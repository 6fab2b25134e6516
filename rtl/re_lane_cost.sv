// Cost unit of the lane.
// It feeds the eight mvd components of a beat to the engines, collects their rates, and adds the
// ref_idx and sub_mb_type rates and the SADs per reference; in the 8x8 walk it accumulates the
// sub-partitions of each combination. At the end of an alternative two multipliers form
// j = D + ((lambda * R) >> 13) over two stages, and the comparator keeps the step's best with ties
// going to the earliest alternative. Step winners add up to the shape's R and D, and the shape's J
// is formed on a free multiplier slot once its mb_type rate is known.
module re_lane_cost
  import re_lane_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mb_clear,
  input  logic [15:0]                lambda,
  input  logic                       b_slice,
  input  logic [1:0]                 nref0,
  input  logic [1:0]                 nref1,

  input  logic                       s2_load,
  input  walk_t                      s2_walk,
  input  logic [191:0]               beat_words,
  input  logic [3:0][13:0]           mvd_ax,
  input  logic [3:0][13:0]           mvd_ay,
  input  mvd_inc_t [3:0]             mvd_inc,
  input  logic [1:0]                 mvd_ref_inc,

  output logic [ENGINES-1:0]         eng_comp,
  output logic [ENGINES-1:0][13:0]   eng_abs,
  output logic [ENGINES-1:0][1:0]    eng_inc,
  input  logic [ENGINES-1:0][11:0]   eng_rate,

  output logic [1:0]                 price_shape,
  output logic [1:0]                 bin_ref_inc,
  output logic [1:0]                 bin_nref,
  output logic [1:0]                 bin_sub_type,
  output logic                       bin_lst,
  input  logic [3:0][9:0]            ref_rate,
  input  logic [10:0]                sub_rate,

  output logic                       copy_en,
  output logic [1:0]                 copy_shape,
  output logic [1:0]                 copy_step,
  output logic                       copy_lst,
  output logic [1:0]                 copy_ref,
  output logic [1:0]                 copy_sub_type,
  output logic [3:0]                 copy_slot,

  output logic                       step_done,
  output logic [1:0]                 step_shape,
  output logic [1:0]                 step_index,

  input  logic [3:0]                 mt_done,
  input  logic [3:0][10:0]           mt_rate,
  output logic [3:0]                 shape_ready,
  output logic [3:0][31:0]           shape_j,
  output logic [3:0][19:0]           shape_r,
  output logic [3:0][19:0]           shape_d
);

  localparam int ISSUE = (8 + ENGINES - 1) / ENGINES;
  localparam int TOKENS = ISSUE + 2;

  // Beat in the engines
  logic [TOKENS-1:0] tok;
  walk_t             m_walk;
  logic [3:0][15:0]  m_sad;
  logic [3:0]        m_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tok <= '0;
    end else begin
      tok <= {tok[TOKENS-2:0], s2_load};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      m_walk <= s2_walk;
      for (int r = 0; r < 4; r++) begin
        m_sad[r] <= beat_words[48 * r + 26 +: 16];
        m_valid[r] <= beat_words[48 * r + 42];
      end
    end
  end

  // Engine operands: component c = 2 * ref + (0 horizontal, 1 vertical) goes to engine c % ENGINES in
  // issue phase c / ENGINES
  // One-hot on the phase tokens, so that each operand is a plain AND-OR of the mvd registers
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      eng_comp[e] = 1'b0;
      eng_abs[e] = 14'd0;
      eng_inc[e] = 2'd0;
      for (int t = 0; t < ISSUE; t++) begin
        if ((t * ENGINES + e) < 8) begin
          eng_comp[e] = eng_comp[e] | (tok[t] & 1'((t * ENGINES + e) % 2));
          if ((t * ENGINES + e) % 2 == 1) begin
            eng_abs[e] = eng_abs[e] | ({14{tok[t]}} & mvd_ay[(t * ENGINES + e) / 2]);
            eng_inc[e] = eng_inc[e] | ({2{tok[t]}} & mvd_inc[(t * ENGINES + e) / 2].incy);
          end else begin
            eng_abs[e] = eng_abs[e] | ({14{tok[t]}} & mvd_ax[(t * ENGINES + e) / 2]);
            eng_inc[e] = eng_inc[e] | ({2{tok[t]}} & mvd_inc[(t * ENGINES + e) / 2].incx);
          end
        end
      end
    end
  end

  // Component rates, two cycles after their issue; the last phase goes straight to the accumulation
  logic [7:0][11:0] rates;
  logic [7:0][11:0] beat_rates;

  always_ff @(posedge clk) begin
    for (int t = 0; t < ISSUE - 1; t++) begin
      if (tok[t + 2]) begin
        for (int e = 0; e < ENGINES; e++) begin
          if ((t * ENGINES + e) < 8) begin
            rates[t * ENGINES + e] <= eng_rate[e];
          end
        end
      end
    end
  end

  always_comb begin
    beat_rates = rates;
    for (int e = 0; e < ENGINES; e++) begin
      if (((ISSUE - 1) * ENGINES + e) < 8) begin
        beat_rates[(ISSUE - 1) * ENGINES + e] = eng_rate[e];
      end
    end
  end

  // ref_idx and sub_mb_type rates, taken while the cost table holds this beat's shape
  walk_t            r_walk;
  logic [3:0][15:0] r_sad;
  logic [3:0]       r_valid;
  logic [3:0][9:0]  r_ref_rate;
  logic [10:0]      r_sub_rate;

  assign price_shape = s2_load ? s2_walk.shape : m_walk.shape;
  assign bin_ref_inc = mvd_ref_inc;
  assign bin_nref = m_walk.lst ? nref1 : nref0;
  assign bin_sub_type = sub_type_of(m_walk.k);
  assign bin_lst = m_walk.lst;

  always_ff @(posedge clk) begin
    if (tok[ISSUE - 1]) begin
      r_walk <= m_walk;
      r_sad <= m_sad;
      r_valid <= m_valid;
      r_ref_rate <= ref_rate;
      r_sub_rate <= (m_walk.shape == 2'd3) ? sub_rate : 11'd0;
    end
  end

  // Accumulation per reference
  logic              acc_go;
  logic [3:0][15:0]  grp_r;
  logic [3:0][18:0]  grp_d;
  logic [3:0]        grp_v;
  logic [3:0][15:0]  sum_r;
  logic [3:0][18:0]  sum_d;
  logic [3:0]        sum_v;
  logic              acc_valid;
  logic [3:0][15:0]  acc_r;
  logic [3:0][18:0]  acc_d;
  logic [3:0]        acc_v;
  logic [3:0]        acc_present;
  walk_t             acc_walk;
  logic [1:0]        r_nref;

  assign acc_go = tok[ISSUE + 1];
  assign r_nref = r_walk.lst ? nref1 : nref0;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (group_start(r_walk)) begin
        sum_r[r] = {6'd0, r_ref_rate[r]} + {5'd0, r_sub_rate} + {4'd0, beat_rates[2 * r]} + {4'd0, beat_rates[2 * r + 1]};
        sum_d[r] = {3'd0, r_sad[r]};
        sum_v[r] = r_valid[r];
      end else begin
        sum_r[r] = grp_r[r] + {4'd0, beat_rates[2 * r]} + {4'd0, beat_rates[2 * r + 1]};
        sum_d[r] = grp_d[r] + {3'd0, r_sad[r]};
        sum_v[r] = grp_v[r] && r_valid[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_go) begin
      grp_r <= sum_r;
      grp_d <= sum_d;
      grp_v <= sum_v;
    end
    if (acc_go && group_end(r_walk)) begin
      acc_r <= sum_r;
      acc_d <= sum_d;
      acc_v <= sum_v;
      acc_walk <= r_walk;
      for (int r = 0; r < 4; r++) begin
        acc_present[r] <= (2'(r) <= r_nref);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= acc_go && group_end(r_walk);
    end
  end

  // Shape accumulators, kept until the shape's beat has left
  logic [3:0][16:0] sh_r;
  logic [3:0][19:0] sh_d;
  logic [3:0]       sh_invalid;
  logic [3:0]       sh_walked;
  logic [3:0]       sh_started;
  logic [3:0]       mt_added;
  logic [3:0]       job_ready;
  logic [1:0]       pick;
  logic             job_valid;
  logic             job_issue;

  // Multipliers: A takes references 0 then 2, B takes 1 then 3, and A serves the shape J in between
  logic              mul_second;
  logic [1:0]        job_shape;

  logic              a1_valid;
  logic              a1_shape;
  logic [1:0]        a1_ref;
  logic [24:0]       a1_lo;
  logic [23:0]       a1_hi;
  logic [19:0]       a1_d;
  logic [1:0]        b1_ref;
  logic [24:0]       b1_lo;
  logic [23:0]       b1_hi;
  logic [19:0]       b1_d;

  logic              a2_valid;
  logic              a2_shape;
  logic [1:0]        a2_ref;
  logic [20:0]       a2_j;
  logic [1:0]        b2_ref;
  logic [20:0]       b2_j;

  logic [16:0]       a_r;
  logic [19:0]       a_d;
  logic [16:0]       b_r;
  logic [19:0]       b_d;
  logic [1:0]        a_ref;
  logic [1:0]        b_ref;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_second <= 1'b0;
    end else begin
      mul_second <= acc_valid;
    end
  end

  // Multiplier operands are registers: references 0 and 1 straight from the accumulation, 2 and 3
  // one cycle later, and otherwise the R and D of the next shape J
  always_ff @(posedge clk) begin
    if (acc_go && group_end(r_walk)) begin
      a_r <= {1'b0, sum_r[0]};
      a_d <= {1'b0, sum_d[0]};
      b_r <= {1'b0, sum_r[1]};
      b_d <= {1'b0, sum_d[1]};
      a_ref <= 2'd0;
      b_ref <= 2'd1;
    end else if (acc_valid) begin
      a_r <= {1'b0, acc_r[2]};
      a_d <= {1'b0, acc_d[2]};
      b_r <= {1'b0, acc_r[3]};
      b_d <= {1'b0, acc_d[3]};
      a_ref <= 2'd2;
      b_ref <= 2'd3;
    end else begin
      a_r <= sh_r[pick];
      a_d <= sh_d[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_shape <= 1'b0;
      a2_valid <= 1'b0;
      a2_shape <= 1'b0;
    end else begin
      a1_valid <= acc_valid || mul_second;
      a1_shape <= job_issue;
      a2_valid <= a1_valid;
      a2_shape <= a1_shape;
    end
  end

  always_ff @(posedge clk) begin
    a1_ref <= a_ref;
    a1_lo <= lambda * a_r[8:0];
    a1_hi <= lambda * a_r[16:9];
    a1_d <= a_d;
    b1_ref <= b_ref;
    b1_lo <= lambda * b_r[8:0];
    b1_hi <= lambda * b_r[16:9];
    b1_d <= b_d;
  end

  // D joins the product before the shift, which is exact: (P + D * 8192) >> 13 = (P >> 13) + D
  logic [33:0] a_sum;
  logic [33:0] b_sum;

  assign a_sum = {9'd0, a1_lo} + {1'b0, a1_hi, 9'd0} + {1'b0, a1_d, 13'd0};
  assign b_sum = {9'd0, b1_lo} + {1'b0, b1_hi, 9'd0} + {1'b0, b1_d, 13'd0};

  always_ff @(posedge clk) begin
    a2_ref <= a1_ref;
    a2_j <= a_sum[33:13];
    b2_ref <= b1_ref;
    b2_j <= b_sum[33:13];
  end

  // Per-alternative data that waits for the compare
  walk_t             c_walk;
  logic              c_second;
  logic [3:0][15:0]  c_r;
  logic [3:0][18:0]  c_d;
  logic [3:0]        c_v;
  logic [3:0]        c_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_second <= 1'b0;
    end else begin
      c_second <= a2_valid && !a2_shape && !c_second;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_valid && (a1_ref == 2'd0)) begin
      c_walk <= acc_walk;
      c_r <= acc_r;
      c_d <= acc_d;
      c_v <= acc_v;
      c_present <= acc_present;
    end
  end

  // Step best, ordered by validity, then j, then the order of the alternatives
  typedef struct packed {
    logic        valid;
    logic [20:0] j;
    logic [4:0]  key;
  } rank_t;

  function automatic logic better(input rank_t x, input rank_t y);
    if (x.valid != y.valid) begin
      return x.valid;
    end
    if (x.valid && (x.j != y.j)) begin
      return x.j < y.j;
    end
    return x.key < y.key;
  endfunction

  logic        best_has;
  rank_t       best;
  logic [15:0] best_r;
  logic [18:0] best_d;
  logic        best_lst;
  logic [1:0]  best_ref;
  logic [1:0]  best_sub_type;
  logic [3:0]  best_slot;
  logic        cmp_go;
  logic        cmp_last;
  rank_t       cand_a;
  rank_t       cand_b;
  logic        present_a;
  logic        present_b;
  logic        take_a;
  logic        take_b;
  logic        changed;
  logic        finish;
  logic [1:0]  sub_type_c;

  assign cmp_go = a2_valid && !a2_shape;
  assign sub_type_c = (c_walk.shape == 2'd3) ? sub_type_of(c_walk.k) : 2'd0;
  assign present_a = c_present[a2_ref];
  assign present_b = c_present[b2_ref];
  assign cand_a = {c_v[a2_ref], a2_j, sub_type_c, c_walk.lst, a2_ref};
  assign cand_b = {c_v[b2_ref], b2_j, sub_type_c, c_walk.lst, b2_ref};
  assign take_a = cmp_go && present_a && (!best_has || better(cand_a, best)) && (!present_b || better(cand_a, cand_b));
  assign take_b = cmp_go && present_b && (!best_has || better(cand_b, best)) && (!present_a || better(cand_b, cand_a));
  assign cmp_last = cmp_go && c_second && step_last(c_walk, b_slice) && group_end(c_walk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_has <= 1'b0;
      changed <= 1'b0;
      finish <= 1'b0;
    end else begin
      changed <= take_a || take_b;
      finish <= cmp_last;
      if (take_a || take_b) begin
        best_has <= 1'b1;
      end
      if (finish || mb_clear) begin
        best_has <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_a || take_b) begin
      best <= take_a ? cand_a : cand_b;
      best_r <= c_r[take_a ? a2_ref : b2_ref];
      best_d <= c_d[take_a ? a2_ref : b2_ref];
      best_lst <= c_walk.lst;
      best_ref <= take_a ? a2_ref : b2_ref;
      best_sub_type <= sub_type_c;
      best_slot <= slot_of(c_walk);
    end
  end

  // Winner copy into the walk data, and the step result
  walk_t f_walk;

  always_ff @(posedge clk) begin
    if (cmp_go) begin
      f_walk <= c_walk;
    end
  end

  assign copy_en = changed;
  assign copy_shape = f_walk.shape;
  assign copy_step = f_walk.step;
  assign copy_lst = best_lst;
  assign copy_ref = best_ref;
  assign copy_sub_type = best_sub_type;
  assign copy_slot = best_slot;

  assign step_done = finish;
  assign step_shape = f_walk.shape;
  assign step_index = f_walk.step;

  // Shape results. A shape's mb_type rate joins its R as soon as it is known; the J job is chosen
  // one cycle ahead so that the multiplier input is a register.

  assign job_issue = job_valid && !(acc_valid || mul_second);
  assign job_ready = sh_walked & mt_added & ~sh_started & ~(job_issue ? (4'd1 << job_shape) : 4'd0);

  always_comb begin
    pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (job_ready[s]) begin
        pick = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (mb_clear) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= (job_ready != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    job_shape <= pick;
  end


  logic [1:0] a1_job;
  logic [1:0] a2_job;

  always_ff @(posedge clk) begin
    a1_job <= job_shape;
    a2_job <= a1_job;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_walked <= 4'd0;
      sh_started <= 4'd0;
      shape_ready <= 4'd0;
      mt_added <= 4'd0;
    end else if (mb_clear) begin
      sh_walked <= 4'd0;
      sh_started <= 4'd0;
      shape_ready <= 4'd0;
      mt_added <= 4'd0;
    end else begin
      if (finish && (f_walk.step == steps_of(f_walk.shape))) begin
        sh_walked[f_walk.shape] <= 1'b1;
      end
      if (job_issue) begin
        sh_started[job_shape] <= 1'b1;
      end
      if (a2_shape) begin
        shape_ready[a2_job] <= 1'b1;
      end
      mt_added <= mt_done;
    end
  end

  // Step results and the mb_type rate can join a shape's R in the same cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (mb_clear) begin
        sh_r[s] <= '0;
        sh_d[s] <= '0;
        sh_invalid[s] <= 1'b0;
      end else begin
        sh_r[s] <= sh_r[s] + ((finish && (f_walk.shape == 2'(s))) ? {1'b0, best_r} : 17'd0) +
                   ((mt_done[s] && !mt_added[s]) ? {6'd0, mt_rate[s]} : 17'd0);
        if (finish && (f_walk.shape == 2'(s))) begin
          sh_d[s] <= sh_d[s] + {1'b0, best_d};
          sh_invalid[s] <= sh_invalid[s] || !best.valid;
        end
      end
    end
  end

  logic [3:0][20:0] sh_j;

  always_ff @(posedge clk) begin
    if (a2_shape) begin
      sh_j[a2_job] <= a2_j;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      shape_j[s] = sh_invalid[s] ? 32'hFFFF_FFFF : {11'd0, sh_j[s]};
      shape_r[s] = {3'd0, sh_r[s]};
      shape_d[s] = sh_d[s];
    end
  end

endmodule
