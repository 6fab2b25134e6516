// Motion vector predictor of the lane.
// A beat passes three phases: S0 takes its A, B and C neighbours, S1 forms the standard predictor
// and the first-bin context increments for its four references in parallel, and S2 forms the
// absolute mvds for the engines. Each beat's vectors, mvds and increments are also kept per
// reference in a slot: later sub-partitions of an 8x8 combination predict from their own earlier
// slots, and the cost unit copies the winner's slots into the walk data.
module re_lane_pred
  import re_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              s0_load,
  input  walk_t             s0_walk,
  input  nbr_t              s0_a,
  input  nbr_t              s0_b,
  input  nbr_t              s0_c,
  input  logic [1:0]        s0_ref_inc,
  input  logic              s1_load,
  input  logic              s2_load,
  input  logic [191:0]      beat_words,

  output logic [3:0][25:0]  pmv,
  output logic [3:0][13:0]  mvd_ax,
  output logic [3:0][13:0]  mvd_ay,
  output mvd_inc_t [3:0]    mvd_inc,
  output logic [1:0]        mvd_ref_inc,

  input  logic              win_shape3,
  input  logic [1:0]        win_sub_type,
  input  logic [3:0]        win_slot,
  input  logic [1:0]        win_ref,
  output place_t [3:0]      win_place,
  output mvd_inc_t [3:0]    win_inc,
  output logic [1:0]        win_ref_inc
);

  walk_t        n_walk;
  nbr_t         n_a;
  nbr_t         n_b;
  nbr_t         n_c;
  logic [1:0]   n_ref_inc;
  walk_t        p_walk;
  mvd_inc_t [3:0] p_inc;
  logic [3:0][25:0] new_mv;
  logic [3:0][11:0] new_abs;
  logic           s3_load;
  logic [3:0]     m_slot;

  place_t       slot_place [SLOTS][4];
  mvd_inc_t     slot_inc [SLOTS][4];
  logic [1:0]   slot_ref_inc [SLOTS];

  // Stage registers on gated clocks
  logic n_clk;
  logic p_clk;
  logic m_clk;

  re_clk_gate u_n_gate (
    .clk    (clk),
    .enable (s0_load),
    .scan_en(scan_en),
    .gclk   (n_clk)
  );

  re_clk_gate u_p_gate (
    .clk    (clk),
    .enable (s1_load),
    .scan_en(scan_en),
    .gclk   (p_clk)
  );

  re_clk_gate u_m_gate (
    .clk    (clk),
    .enable (s2_load),
    .scan_en(scan_en),
    .gclk   (m_clk)
  );

  // Neighbours of the beat, with the slots of own sub-partitions and the directional rule decoded
  logic [3:0] s0_base;
  logic [3:0] s0_slot_a;
  logic [3:0] s0_slot_b;
  logic [3:0] s0_slot_c;
  logic [1:0] n_sel_a;
  logic [1:0] n_sel_b;
  logic       n_sel_c;
  logic [1:0] n_dir;

  assign s0_base = sub_base(sub_type_of(s0_walk.k));
  assign s0_slot_a = s0_base + {2'd0, s0_a.own_sub};
  assign s0_slot_b = s0_base + {2'd0, s0_b.own_sub};
  assign s0_slot_c = s0_base + {2'd0, s0_c.own_sub};

  // Matches with each reference and the B/C substitution are known from the neighbours already
  logic [3:0] s0_match_a;
  logic [3:0] s0_match_b;
  logic [3:0] s0_match_c;
  logic [3:0] n_match_a;
  logic [3:0] n_match_b;
  logic [3:0] n_match_c;
  logic       n_only_a;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      s0_match_a[r] = s0_a.own || (s0_a.used && (s0_a.ref_idx == 2'(r)));
      s0_match_b[r] = s0_b.own || (s0_b.used && (s0_b.ref_idx == 2'(r)));
      s0_match_c[r] = s0_c.own || (s0_c.used && (s0_c.ref_idx == 2'(r)));
    end
  end

  always_ff @(posedge n_clk) begin
    n_match_a <= s0_match_a;
    n_match_b <= s0_match_b;
    n_match_c <= s0_match_c;
    n_only_a <= !s0_b.avail && !s0_c.avail && s0_a.avail;
  end

  always_ff @(posedge n_clk) begin
    n_walk <= s0_walk;
    n_a <= s0_a;
    n_b <= s0_b;
    n_c <= s0_c;
    n_ref_inc <= s0_ref_inc;
    n_sel_a <= (s0_slot_a == 4'd3) ? 2'd0 : ((s0_slot_a == 4'd5) ? 2'd1 : 2'd2);
    n_sel_b <= (s0_slot_b == 4'd1) ? 2'd0 : ((s0_slot_b == 4'd5) ? 2'd1 : 2'd2);
    n_sel_c <= (s0_slot_c != 4'd5);
    case (s0_walk.part)
      6'd1: n_dir <= 2'd2;
      6'd2: n_dir <= 2'd1;
      6'd3: n_dir <= 2'd1;
      6'd4: n_dir <= 2'd3;
      default: n_dir <= 2'd0;
    endcase
  end

  // Median from three comparisons made in parallel
  function automatic logic signed [13:0] median14(input logic signed [13:0] a, input logic signed [13:0] b,
                                                  input logic signed [13:0] c);
    logic ab;
    logic bc;
    logic ac;
    ab = (a < b);
    bc = (b < c);
    ac = (a < c);
    if (ab == bc) begin
      return b;
    end
    return (ab == ac) ? c : a;
  endfunction

  function automatic logic signed [11:0] median12(input logic signed [11:0] a, input logic signed [11:0] b,
                                                  input logic signed [11:0] c);
    logic ab;
    logic bc;
    logic ac;
    ab = (a < b);
    bc = (b < c);
    ac = (a < c);
    if (ab == bc) begin
      return b;
    end
    return (ab == ac) ? c : a;
  endfunction

  function automatic logic [1:0] first_inc(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum < 7'd3) begin
      return 2'd0;
    end
    return (sum > 7'd32) ? 2'd2 : 2'd1;
  endfunction

  // An own sub-partition uses the reference being priced
  function automatic nbr_t resolve(input nbr_t n, input place_t p, input logic [1:0] r);
    nbr_t o;
    o = n;
    if (n.own) begin
      o.ref_idx = r;
      o.mvy = p.mvy;
      o.mvx = p.mvx;
      o.absy = p.absy;
      o.absx = p.absx;
    end
    return o;
  endfunction

  // S1: predictor per reference
  for (genvar r = 0; r < 4; r++) begin : gen_predict
    nbr_t       a;
    nbr_t       b;
    nbr_t       c;
    nbr_t       bm;
    nbr_t       cm;
    logic       match_a;
    logic       match_b;
    logic       match_c;
    logic       take_dir;
    logic [25:0] dir_mv;
    logic [25:0] mv;

    // Own sub-partitions that can be neighbours: A in slots 3, 5, 7, B in 1, 5, 6, C (or D) in 5, 6
    place_t     own_a;
    place_t     own_b;
    place_t     own_c;

    assign own_a = (n_sel_a == 2'd0) ? slot_place[3][r] : ((n_sel_a == 2'd1) ? slot_place[5][r] : slot_place[7][r]);
    assign own_b = (n_sel_b == 2'd0) ? slot_place[1][r] : ((n_sel_b == 2'd1) ? slot_place[5][r] : slot_place[6][r]);
    assign own_c = n_sel_c ? slot_place[6][r] : slot_place[5][r];

    assign a = resolve(n_a, own_a, 2'(r));
    assign b = resolve(n_b, own_b, 2'(r));
    assign c = resolve(n_c, own_c, 2'(r));

    assign match_a = n_match_a[r];
    assign match_b = n_match_b[r];
    assign match_c = n_match_c[r];

    // Directional rules of the 16x8 and 8x16 partitions
    always_comb begin
      take_dir = 1'b0;
      dir_mv = {a.mvy, a.mvx};
      case (n_dir)
        2'd1: take_dir = match_a;
        2'd2: begin
          take_dir = match_b;
          dir_mv = {b.mvy, b.mvx};
        end
        2'd3: begin
          take_dir = match_c;
          dir_mv = {c.mvy, c.mvx};
        end
        default: begin
        end
      endcase
    end

    // Median rule, with B and C replaced by A when only A exists
    logic       only_a;
    logic       mb;
    logic       mc;
    logic [1:0] hits;

    assign only_a = n_only_a;
    assign bm = only_a ? a : b;
    assign cm = only_a ? a : c;
    assign mb = only_a ? match_a : match_b;
    assign mc = only_a ? match_a : match_c;
    assign hits = {1'b0, match_a} + {1'b0, mb} + {1'b0, mc};

    always_comb begin
      if (take_dir) begin
        mv = dir_mv;
      end else if (hits == 2'd1) begin
        mv = match_a ? {a.mvy, a.mvx} : (mb ? {bm.mvy, bm.mvx} : {cm.mvy, cm.mvx});
      end else begin
        mv[13:0] = median14(a.mvx, bm.mvx, cm.mvx);
        mv[25:14] = median12(a.mvy, bm.mvy, cm.mvy);
      end
    end

    always_ff @(posedge p_clk) begin
      pmv[r] <= mv;
      p_inc[r].incx <= first_inc(a.absx, b.absx);
      p_inc[r].incy <= first_inc(a.absy, b.absy);
    end
  end

  // The beat's vectors are taken from the FIFO head at S1, so that S2 starts from registers
  logic [3:0][25:0] p_mv;

  always_ff @(posedge p_clk) begin
    p_walk <= n_walk;
    for (int r = 0; r < 4; r++) begin
      p_mv[r] <= {beat_words[48 * r + 14 +: 12], beat_words[48 * r +: 14]};
    end
  end

  // Each slot takes its vectors at S2 and its saturated absolute mvds one cycle later from the mvd
  // registers, in time for the next beat's S1
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] abs_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_load <= 1'b0;
    end else begin
      s3_load <= s2_load;
    end
  end

  always_ff @(posedge m_clk) begin
    m_slot <= slot_of(p_walk);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_gate
    re_clk_gate u_gate (
      .clk    (clk),
      .enable (s2_load && (slot_of(p_walk) == 4'(s))),
      .scan_en(scan_en),
      .gclk   (slot_clk[s])
    );

    re_clk_gate u_abs_gate (
      .clk    (clk),
      .enable (s3_load && (m_slot == 4'(s))),
      .scan_en(scan_en),
      .gclk   (abs_clk[s])
    );
  end

  // S2: absolute mvds and the slot write
  for (genvar r = 0; r < 4; r++) begin : gen_mvd
    logic signed [14:0] dx;
    logic signed [14:0] nx;
    logic signed [12:0] dy;
    logic signed [12:0] ny;
    logic [13:0]        ax;
    logic [13:0]        ay;
    logic [13:0]        mvx;
    logic [11:0]        mvy;

    // Both differences at once, so that the absolute value is one select
    assign mvx = p_mv[r][13:0];
    assign mvy = p_mv[r][25:14];
    assign dx = $signed({mvx[13], mvx}) - $signed({pmv[r][13], pmv[r][13:0]});
    assign nx = $signed({pmv[r][13], pmv[r][13:0]}) - $signed({mvx[13], mvx});
    assign dy = $signed({mvy[11], mvy}) - $signed({pmv[r][25], pmv[r][25:14]});
    assign ny = $signed({pmv[r][25], pmv[r][25:14]}) - $signed({mvy[11], mvy});
    assign ax = dx[14] ? nx[13:0] : dx[13:0];
    assign ay = dy[12] ? {2'd0, ny[11:0]} : {2'd0, dy[11:0]};

    always_ff @(posedge m_clk) begin
      mvd_ax[r] <= ax;
      mvd_ay[r] <= ay;
      mvd_inc[r] <= p_inc[r];
    end

    assign new_mv[r] = {mvy, mvx};
    assign new_abs[r] = {(mvd_ay[r] > 14'd33) ? 6'd33 : mvd_ay[r][5:0], (mvd_ax[r] > 14'd33) ? 6'd33 : mvd_ax[r][5:0]};
  end

  always_ff @(posedge m_clk) begin
    mvd_ref_inc <= n_ref_inc;
  end

  // Slot storage
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic     [3:0][25:0] mv;
    logic     [3:0][11:0] abs_mvd;
    mvd_inc_t [3:0]       inc;
    logic     [1:0]       ref_inc;

    always_ff @(posedge slot_clk[s]) begin
      mv <= new_mv;
      inc <= p_inc;
      ref_inc <= n_ref_inc;
    end

    always_ff @(posedge abs_clk[s]) begin
      abs_mvd <= new_abs;
    end

    for (genvar r = 0; r < 4; r++) begin : gen_ref
      assign slot_place[s][r] = {mv[r], abs_mvd[r]};
      assign slot_inc[s][r] = inc[r];
    end

    assign slot_ref_inc[s] = ref_inc;
  end

  // Winner read: the reference first, then the slots that each position of a combination can use
  place_t   [SLOTS-1:0] ref_place;
  mvd_inc_t [SLOTS-1:0] ref_inc_of;
  logic     [1:0]       st;

  assign st = win_sub_type;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ref_place[s] = slot_place[s][win_ref];
      ref_inc_of[s] = slot_inc[s][win_ref];
    end
  end

  always_comb begin
    if (win_shape3) begin
      win_place[0] = (st == 2'd0) ? ref_place[0] : ((st == 2'd1) ? ref_place[1] : ((st == 2'd2) ? ref_place[3] : ref_place[5]));
      win_place[1] = (st == 2'd0) ? ref_place[0] : ((st == 2'd1) ? ref_place[1] : ((st == 2'd2) ? ref_place[4] : ref_place[6]));
      win_place[2] = (st == 2'd0) ? ref_place[0] : ((st == 2'd1) ? ref_place[2] : ((st == 2'd2) ? ref_place[3] : ref_place[7]));
      win_place[3] = (st == 2'd0) ? ref_place[0] : ((st == 2'd1) ? ref_place[2] : ((st == 2'd2) ? ref_place[4] : ref_place[8]));
      win_inc[0] = (st == 2'd0) ? ref_inc_of[0] : ((st == 2'd1) ? ref_inc_of[1] : ((st == 2'd2) ? ref_inc_of[3] : ref_inc_of[5]));
      win_inc[1] = (st == 2'd1) ? ref_inc_of[2] : ((st == 2'd2) ? ref_inc_of[4] : ref_inc_of[6]);
      win_inc[2] = ref_inc_of[7];
      win_inc[3] = ref_inc_of[8];
      win_ref_inc = (st == 2'd0) ? slot_ref_inc[0] : ((st == 2'd1) ? slot_ref_inc[1] :
                    ((st == 2'd2) ? slot_ref_inc[3] : slot_ref_inc[5]));
    end else begin
      win_place = '0;
      win_inc = '0;
      win_place[0] = ref_place[win_slot];
      win_inc[0] = ref_inc_of[win_slot];
      win_ref_inc = slot_ref_inc[win_slot];
    end
  end

endmodule
