// Context states of the lane.
// The committed set holds all 43 states. Each shape walk works in its own bank, loaded from the
// committed set at MB start, which then stays as the shape's end state until the final decision.
// The updater takes one mvd/ref_idx element per cycle with all its bins: a run of bins on the last
// mvd or ref_idx context goes through one table, so every state closes its loop in one cycle.
// sub_mb_type and mb_type bins have their own ports. At commit the chosen bank, or the precomputed
// direct or intra prefix states with the intra suffix, are written to the committed set.
module re_lane_ctx
  import re_lane_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               b_slice,

  input  logic               init_start,
  input  logic [1:0]         init_idc,
  input  logic [5:0]         init_qp,
  output logic               init_busy,

  input  logic               bank_init,

  input  logic               el_valid,
  input  logic [1:0]         el_bank,
  input  element_t           el,

  input  logic               sb_valid,
  input  logic [3:0]         sb_en,
  input  logic [3:0]         sb_bin,

  input  logic               mt_valid,
  input  logic [1:0]         mt_bank,
  input  logic [2:0]         mt_slot,
  input  logic               mt_bin,

  input  logic [1:0]         price_shape,
  output logic [23:0][7:0]   cost0,
  output logic [23:0][7:0]   cost1,
  output logic [5:0][6:0]    committed_mt,

  input  logic               pre_start,
  input  logic [1:0]         mb_inc,
  output logic               pre_done,

  input  logic               commit_go,
  input  logic [2:0]         commit_outcome,
  input  logic [4:0]         commit_intra
);

  localparam int BANK_SIZE = 30;

  logic [6:0] committed [43];
  logic [6:0] bank [4][BANK_SIZE];

  // Committed slot of a bank entry
  function automatic logic [5:0] slot_of_entry(input int i, input logic b);
    if (i < 20) begin
      return 6'(23 + i);
    end
    if (i < 26) begin
      return b ? 6'(10 + i - 20) : 6'(i - 20);
    end
    return b ? 6'(19 + i - 26) : ((i == 29) ? 6'd9 : 6'(7 + i - 26));
  endfunction

  // Run tables: k ones then a zero unless k is 5 (mvd bins 4 to 8), one table per k, and "10" or "0"
  // (ref_idx bins 2 and 3)
  function automatic logic [895:0] build_mvd_run(input int k);
    logic [895:0] table_out;
    logic [6:0]   st;
    for (int i = 0; i < 128; i++) begin
      st = 7'(i);
      for (int n = 0; n < k; n++) begin
        st = trans_bin(st, 1'b1);
      end
      if (k < 5) begin
        st = trans_bin(st, 1'b0);
      end
      table_out[7 * i +: 7] = st;
    end
    return table_out;
  endfunction

  function automatic logic [1791:0] build_ref_run();
    logic [1791:0] table_out;
    logic [6:0]    st;
    for (int i = 0; i < 256; i++) begin
      st = 7'(i);
      if (i >= 128) begin
        st = trans_bin(st, 1'b1);
      end
      table_out[7 * i +: 7] = trans_bin(st, 1'b0);
    end
    return table_out;
  endfunction

  localparam logic [895:0] MVD_RUN0 = build_mvd_run(0);
  localparam logic [895:0] MVD_RUN1 = build_mvd_run(1);
  localparam logic [895:0] MVD_RUN2 = build_mvd_run(2);
  localparam logic [895:0] MVD_RUN3 = build_mvd_run(3);
  localparam logic [895:0] MVD_RUN4 = build_mvd_run(4);
  localparam logic [895:0] MVD_RUN5 = build_mvd_run(5);

  function automatic logic [6:0] mvd_run(input logic [2:0] k, input logic [6:0] st);
    case (k)
      3'd0: return MVD_RUN0[7 * st +: 7];
      3'd1: return MVD_RUN1[7 * st +: 7];
      3'd2: return MVD_RUN2[7 * st +: 7];
      3'd3: return MVD_RUN3[7 * st +: 7];
      3'd4: return MVD_RUN4[7 * st +: 7];
      default: return MVD_RUN5[7 * st +: 7];
    endcase
  endfunction
  localparam logic [1791:0] REF_RUN = build_ref_run();

  // Registered update ports
  logic        el_valid_q;
  logic [1:0]  el_bank_q;
  element_t    el_q;
  logic        sb_valid_q;
  logic [3:0]  sb_en_q;
  logic [3:0]  sb_bin_q;
  logic        mt_valid_q;
  logic [1:0]  mt_bank_q;
  logic [2:0]  mt_slot_q;
  logic        mt_bin_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_valid_q <= 1'b0;
      sb_valid_q <= 1'b0;
      mt_valid_q <= 1'b0;
    end else begin
      el_valid_q <= el_valid;
      sb_valid_q <= sb_valid;
      mt_valid_q <= mt_valid;
    end
  end

  always_ff @(posedge clk) begin
    el_bank_q <= el_bank;
    el_q <= el;
    sb_en_q <= sb_en;
    sb_bin_q <= sb_bin;
    mt_bank_q <= mt_bank;
    mt_slot_q <= mt_slot;
    mt_bin_q <= mt_bin;
  end

  // Element updater on the selected bank. Only one of the first-bin contexts of a component (and of
  // the ref_idx contexts 54 to 57) moves per element, so each group shares one transition.
  logic [6:0]       el_state [20];
  logic [19:0]      el_en;
  logic [19:0][6:0] el_next;
  logic [3:0]       comp_a [2];
  logic [1:0]       comp_inc [2];
  logic [6:0]       first_next [2];
  logic [6:0]       ref_first_next;

  assign comp_a[0] = el_q.ax;
  assign comp_a[1] = el_q.ay;
  assign comp_inc[0] = el_q.incx;
  assign comp_inc[1] = el_q.incy;

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      el_state[i] = bank[el_bank_q][i];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      first_next[c] = trans_bin(el_state[5'(7 * c) + {3'd0, comp_inc[c]}], comp_a[c] != 4'd0);
    end
    ref_first_next = trans_bin(el_state[5'd14 + {3'd0, el_q.ref_inc}], el_q.ref_idx != 2'd0);
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        el_en[7 * c + i] = el_q.mvd_en && (comp_inc[c] == 2'(i));
        el_next[7 * c + i] = first_next[c];
      end
      for (int i = 1; i < 4; i++) begin
        el_en[7 * c + 2 + i] = el_q.mvd_en && (comp_a[c] >= 4'(i));
        el_next[7 * c + 2 + i] = trans_bin(el_state[7 * c + 2 + i], comp_a[c] > 4'(i));
      end
      el_en[7 * c + 6] = el_q.mvd_en && (comp_a[c] >= 4'd4);
      el_next[7 * c + 6] = mvd_run(3'(comp_a[c] - 4'd4), el_state[7 * c + 6]);
    end
    for (int i = 0; i < 4; i++) begin
      el_en[14 + i] = el_q.ref_en && (el_q.ref_inc == 2'(i));
      el_next[14 + i] = ref_first_next;
    end
    el_en[18] = el_q.ref_en && (el_q.ref_idx >= 2'd1);
    el_next[18] = trans_bin(el_state[18], el_q.ref_idx > 2'd1);
    el_en[19] = el_q.ref_en && (el_q.ref_idx >= 2'd2);
    el_next[19] = REF_RUN[7 * {el_q.ref_idx[0], el_state[19]} +: 7];
  end

  // mb_type and sub_mb_type updaters
  logic [6:0]       mt_next;
  logic [3:0][6:0]  sb_next;

  assign mt_next = trans_bin(bank[mt_bank_q][5'd20 + {2'd0, mt_slot_q}], mt_bin_q);

  // sub_mb_type: contexts 36 and 37 take bins 0 and 1; the third transition serves 38 or 39
  logic [6:0] sb_third;

  assign sb_third = trans_bin(sb_en_q[2] ? bank[3][28] : bank[3][29], sb_en_q[2] ? sb_bin_q[2] : sb_bin_q[3]);

  always_comb begin
    sb_next[0] = trans_bin(bank[3][26], sb_bin_q[0]);
    sb_next[1] = trans_bin(bank[3][27], sb_bin_q[1]);
    sb_next[2] = sb_third;
    sb_next[3] = sb_third;
  end

  // Banks, each on its own gated clock
  logic [3:0] bank_clk;
  logic [3:0] bank_write;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_write[b] = bank_init || (el_valid_q && (el_bank_q == 2'(b))) ||
                           (mt_valid_q && (mt_bank_q == 2'(b))) || ((b == 3) && sb_valid_q);

    logic [6:0] regs [BANK_SIZE];

    for (genvar i = 0; i < BANK_SIZE; i++) begin : gen_entry
      assign bank[b][i] = regs[i];
    end

    re_clk_gate u_gate (
      .clk    (clk),
      .enable (bank_write[b]),
      .scan_en(scan_en),
      .gclk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      if (bank_init) begin
        for (int i = 0; i < BANK_SIZE; i++) begin
          regs[i] <= committed[slot_of_entry(i, b_slice)];
        end
      end else begin
        if (el_valid_q && (el_bank_q == 2'(b))) begin
          for (int i = 0; i < 20; i++) begin
            if (el_en[i]) begin
              regs[i] <= el_next[i];
            end
          end
        end
        if (mt_valid_q && (mt_bank_q == 2'(b))) begin
          regs[5'd20 + {2'd0, mt_slot_q}] <= mt_next;
        end
        if ((b == 3) && sb_valid_q) begin
          for (int i = 0; i < 4; i++) begin
            if (sb_en_q[i]) begin
              regs[26 + i] <= sb_next[i];
            end
          end
        end
      end
    end
  end

  // Pricing states of the shape in the engines; their costs are looked up after the register
  logic [23:0][6:0] price_state;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 20; i++) begin
      price_state[i] <= bank[price_shape][i];
    end
    for (int i = 0; i < 4; i++) begin
      price_state[20 + i] <= bank[3][26 + i];
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      cost0[i] = cost_of(price_state[i], 1'b0);
      cost1[i] = cost_of(price_state[i], 1'b1);
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      committed_mt[i] = committed[slot_of_entry(20 + i, b_slice)];
    end
  end

  // Slice-start initialisation, one state per cycle through a three-stage pipeline: table lookup,
  // product, then clipping and the write
  logic [5:0]         init_slot;
  logic               init_run;
  logic [1:0]         idc_q;
  logic [5:0]         qp_q;
  logic               init_v1;
  logic               init_v2;
  logic [5:0]         init_slot1;
  logic [5:0]         init_slot2;
  logic signed [7:0]  init_m;
  logic signed [7:0]  init_n;
  logic signed [13:0] init_prod;
  logic signed [10:0] init_pre;
  logic [6:0]         init_clip;
  logic [6:0]         init_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_run <= 1'b0;
      init_slot <= 6'd0;
      init_v1 <= 1'b0;
      init_v2 <= 1'b0;
    end else begin
      init_v1 <= init_run;
      init_v2 <= init_v1;
      if (init_start) begin
        init_run <= 1'b1;
        init_slot <= 6'd0;
      end else if (init_run) begin
        init_slot <= init_slot + 6'd1;
        if (init_slot == 6'd42) begin
          init_run <= 1'b0;
        end
      end
    end
  end

  assign init_busy = init_run || init_v1 || init_v2;

  always_ff @(posedge clk) begin
    if (init_start) begin
      idc_q <= init_idc;
      qp_q <= (init_qp > 6'd51) ? 6'd51 : init_qp;
    end
  end

  always_ff @(posedge clk) begin
    init_m <= re_tables_pkg::init_m(idc_q, init_slot);
    init_n <= re_tables_pkg::init_n(idc_q, init_slot);
    init_slot1 <= init_slot;
    init_pre <= 11'(init_prod >>> 4) + 11'(init_n);
    init_slot2 <= init_slot1;
  end

  assign init_prod = init_m * $signed({1'b0, qp_q});
  assign init_clip = (init_pre < 11'sd1) ? 7'd1 : ((init_pre > 11'sd126) ? 7'd126 : init_pre[6:0]);
  assign init_state = (init_clip <= 7'd63) ? {1'b0, 6'(7'd63 - init_clip)} : {1'b1, 6'(init_clip - 7'd64)};

  // Direct and intra prefix states, precomputed on the committed set during the walks by one
  // transition over seven cycles. Intra prefix 111101: bin 2 on context 31, bins 3 to 5 (1, 0, 1)
  // on context 32.
  logic [2:0] pre_count;
  logic       pre_busy;
  logic [5:0] slot_first;
  logic [6:0] pre_intra;
  logic [6:0] pre_direct;
  logic [6:0] pre_30;
  logic [6:0] pre_31;
  logic [6:0] pre_32;
  logic [6:0] pre_in;
  logic       pre_bin;
  logic [6:0] pre_out;

  assign slot_first = b_slice ? 6'd10 + {4'd0, mb_inc} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_busy <= 1'b0;
      pre_done <= 1'b0;
      pre_count <= 3'd0;
    end else if (pre_start) begin
      pre_busy <= 1'b1;
      pre_done <= 1'b0;
      pre_count <= 3'd0;
    end else if (pre_busy) begin
      pre_count <= pre_count + 3'd1;
      if (pre_count == 3'd6) begin
        pre_busy <= 1'b0;
        pre_done <= 1'b1;
      end
    end
  end

  always_comb begin
    case (pre_count)
      3'd0: pre_in = committed[slot_first];
      3'd1: pre_in = committed[slot_first];
      3'd2: pre_in = committed[13];
      3'd3: pre_in = committed[14];
      3'd4: pre_in = committed[15];
      default: pre_in = pre_32;
    endcase
  end

  assign pre_bin = (pre_count != 3'd1) && (pre_count != 3'd5);
  assign pre_out = trans_bin(pre_in, pre_bin);

  always_ff @(posedge clk) begin
    if (pre_busy) begin
      case (pre_count)
        3'd0: pre_intra <= pre_out;
        3'd1: pre_direct <= pre_out;
        3'd2: pre_30 <= pre_out;
        3'd3: pre_31 <= pre_out;
        default: pre_32 <= pre_out;
      endcase
    end
  end

  // Intra suffix bins: off + 0 once, off + 1 once, off + 2 once or twice, off + 3 twice
  logic       i16;
  logic [4:0] intra_t;
  logic [1:0] intra_pred;
  logic [1:0] intra_chroma;
  logic       intra_luma;
  logic [5:0] off;
  logic       commit_second;

  assign i16 = (commit_intra != 5'd0) && (commit_intra != 5'd25);
  assign intra_t = commit_intra - 5'd1;
  assign intra_pred = intra_t[1:0];
  assign intra_luma = (intra_t >= 5'd12);
  assign intra_chroma = 2'((intra_luma ? intra_t - 5'd12 : intra_t) >> 2);
  assign off = b_slice ? 6'd15 : 6'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_second <= 1'b0;
    end else begin
      commit_second <= commit_go && (commit_outcome == 3'd7) && i16;
    end
  end

  logic [1:0] intra_chroma_q;
  logic       intra_pred_q;

  always_ff @(posedge clk) begin
    if (commit_go) begin
      intra_chroma_q <= intra_chroma;
      intra_pred_q <= intra_pred[0];
    end
  end

  // Intra suffix transitions, used again in the second commit cycle for off + 2 and off + 3
  logic [6:0] suffix_first;
  logic [6:0] suffix_1;
  logic [6:0] suffix_2;
  logic [6:0] suffix_3;

  assign suffix_first = trans_bin(b_slice ? pre_32 : committed[off], commit_intra != 5'd0);
  assign suffix_1 = trans_bin(committed[off + 6'd1], intra_luma);
  assign suffix_2 = trans_bin(committed[off + 6'd2], commit_second ? (intra_chroma_q == 2'd2) : (intra_chroma != 2'd0));
  assign suffix_3 = trans_bin(committed[off + 6'd3], commit_second ? intra_pred_q : intra_pred[1]);

  // Committed set
  always_ff @(posedge clk) begin
    if (init_v2) begin
      committed[init_slot2] <= init_state;
    end
    if (commit_go) begin
      case (commit_outcome)
        3'd0, 3'd1, 3'd2, 3'd3: begin
          for (int i = 0; i < 20; i++) begin
            committed[23 + i] <= bank[commit_outcome[1:0]][i];
          end
          for (int i = 20; i < 26; i++) begin
            if (b_slice || (i < 24)) begin
              committed[slot_of_entry(i, b_slice)] <= bank[commit_outcome[1:0]][i];
            end
          end
          if (commit_outcome == 3'd3) begin
            for (int i = 26; i < 30; i++) begin
              if (b_slice || (i < 29)) begin
                committed[slot_of_entry(i, b_slice)] <= bank[3][i];
              end
            end
          end
        end
        3'd6: begin
          committed[slot_first] <= pre_direct;
        end
        3'd7: begin
          committed[slot_first] <= pre_intra;
          if (b_slice) begin
            committed[13] <= pre_30;
            committed[14] <= pre_31;
          end
          committed[off] <= suffix_first;
          if (i16) begin
            committed[off + 6'd1] <= suffix_1;
            committed[off + 6'd2] <= suffix_2;
            committed[off + 6'd3] <= suffix_3;
          end
        end
        default: begin
        end
      endcase
    end
    if (commit_second) begin
      if (intra_chroma_q != 2'd0) begin
        committed[off + 6'd2] <= suffix_2;
      end
      committed[off + 6'd3] <= suffix_3;
    end
  end

endmodule
