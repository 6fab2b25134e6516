// Sequencer of the lane.
// An MB starts once the previous one has committed: we take its header, read the line, initialise
// the states at a slice start and load the four shape banks. Beats then pass the predictor front end
// one at a time in walk order; the first beat of a later step of a shape waits until the previous
// step's winner has been applied, while the other shapes go on. Step winners are applied in syntax
// order (list-1 elements are drained later in the background), and the fourth decision beat leaves
// only when every bank is final, so that a final decision commits within three cycles of its input
// flop.
module re_lane_seq
  import re_lane_pkg::*;
#(
  parameter int BEAT_CYCLES = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             hdr_valid,
  input  logic [63:0]      hdr_word,
  input  logic [15:0]      hdr_lambda,
  output logic             hdr_take,
  input  logic             beat_valid,
  output logic             beat_pop,

  output header_t          hdr,
  output logic [15:0]      lambda,
  output logic [3:0]       tag,

  output logic             line_start,
  input  logic             line_done,
  output walk_t            s0_walk,
  output walk_t            s2_walk,
  output logic             s0_load,
  output logic             s1_load,
  output logic             s2_load,
  output logic             cap_en,
  output logic             cap_lst,

  output logic [1:0]       el_shape,
  output logic [1:0]       el_step,
  input  logic             el_lst,
  input  logic [1:0]       el_ref,
  input  logic [1:0]       el_sub_type,
  input  logic [1:0]       el_ref_inc,
  input  logic [3:0][3:0]  el_ax,
  input  logic [3:0][3:0]  el_ay,
  input  mvd_inc_t [3:0]   el_inc,

  output logic             init_start,
  input  logic             init_busy,
  output logic             bank_init,
  output logic             upd_valid,
  output logic [1:0]       upd_bank,
  output element_t         upd,
  output logic             sb_valid,
  output logic [3:0]       sb_en,
  output logic [3:0]       sb_bin,
  output logic             pre_start,
  input  logic             pre_done,

  output logic             mt_clear,
  output logic [3:0]       mt_req,
  input  logic [3:0]       mt_done,

  output logic             mb_clear,
  input  logic             step_done,
  input  logic [1:0]       step_shape,
  input  logic [1:0]       step_index,
  input  logic [3:0]       shape_ready,

  output logic             final_ok,
  input  logic             sent_last,

  input  logic             lfin_valid,
  input  logic [15:0]      lfin_data,
  output logic             lfin_drop,
  output logic             lmb_done,
  output logic             lbusy,
  input  logic             fetch_busy,

  output logic             fin_accept,
  output logic             commit_go,
  output logic [2:0]       commit_outcome,
  output logic [3:0]       commit_col_zero,
  output logic [4:0]       commit_intra
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_START,
    M_LINE,
    M_BANK,
    M_RUN,
    M_WAIT,
    M_COMMIT
  } mb_state_t;

  mb_state_t  state;
  logic [3:0] step_req;
  logic [3:0] tag_count;
  logic       line_ok;
  logic       line_issued;

  // MB sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= M_IDLE;
      tag_count <= 4'd0;
      line_ok <= 1'b0;
      line_issued <= 1'b0;
    end else begin
      case (state)
        M_IDLE: begin
          if (hdr_valid) begin
            state <= M_START;
          end
        end
        M_START: begin
          tag_count <= tag_count + 4'd1;
          line_ok <= 1'b0;
          line_issued <= 1'b0;
          state <= M_LINE;
        end
        M_LINE: begin
          line_issued <= 1'b1;
          if (line_done) begin
            line_ok <= 1'b1;
          end
          if (line_issued && (line_ok || line_done) && !init_busy) begin
            state <= M_BANK;
          end
        end
        M_BANK: state <= M_RUN;
        M_RUN: begin
          if (sent_last) begin
            state <= M_WAIT;
          end
        end
        M_WAIT: begin
          if (fin_accept) begin
            state <= M_COMMIT;
          end
        end
        default: begin
          if (!commit_go) begin
            state <= M_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == M_START) begin
      hdr <= header_of(hdr_word);
      lambda <= hdr_lambda;
      tag <= tag_count;
    end
  end

  assign hdr_take = (state == M_START);
  assign mb_clear = (state == M_START);
  assign mt_clear = (state == M_START);
  assign line_start = (state == M_LINE) && !line_issued;
  assign init_start = (state == M_LINE) && !line_issued && hdr.first_mb;
  assign bank_init = (state == M_BANK);
  assign pre_start = (state == M_BANK);
  assign mt_req = (state == M_BANK) ? (hdr.b_slice ? 4'b1000 : 4'b1111) : step_req;

  // Front end: one beat at a time through S0, S1 and S2
  logic [2:0] front_phase;
  logic       front_done;
  walk_t      front_next;
  walk_t      front_cur;
  logic [2:0] applied [4];
  logic       barrier_ok;
  logic       start;

  assign barrier_ok = !step_first(front_next) || (front_next.step == 2'd0) ||
                      (applied[front_next.shape] >= {1'b0, front_next.step});
  assign start = (state == M_RUN) && !front_done && (front_phase == 3'd0) && beat_valid && barrier_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_phase <= 3'd0;
      front_done <= 1'b0;
      front_next <= '0;
    end else if (state == M_START) begin
      front_phase <= 3'd0;
      front_done <= 1'b0;
      front_next <= '0;
    end else begin
      if (start) begin
        front_phase <= 3'd1;
        front_next <= walk_next(front_next, hdr.b_slice);
        if (walk_last(front_next, hdr.b_slice)) begin
          front_done <= 1'b1;
        end
      end else if (front_phase != 3'd0) begin
        front_phase <= (front_phase == 3'(BEAT_CYCLES - 1)) ? 3'd0 : front_phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      front_cur <= front_next;
    end
  end

  assign s0_walk = front_next;
  assign s2_walk = front_cur;
  assign s0_load = start;
  assign s1_load = (front_phase == 3'd1);
  assign s2_load = (front_phase == 3'd2);
  assign beat_pop = s2_load;
  assign cap_en = s2_load && (front_cur.part == 6'd0);
  assign cap_lst = front_cur.lst;

  // Step winners: applied one at a time in jobs whose shape and step are registered, so that the
  // walk data is read without a selection in front. A winner reported while the job slot is free
  // starts in the next cycle. Drains of list-1 elements run when no apply job does.
  logic [3:0] apply_pend;
  logic [1:0] apply_pend_step [4];
  logic       apply_valid;
  logic [1:0] apply_shape;
  logic [1:0] apply_step;
  logic [2:0] apply_index;
  logic       apply_last;
  logic       apply_free;
  logic [1:0] apply_pick;

  logic [3:0] drain_pend;
  logic       drain_valid;
  logic [1:0] drain_shape;
  logic [1:0] drain_step;
  logic [2:0] drain_index;
  logic       drain_active;
  logic       drain_last;
  logic [1:0] drain_pick;

  always_comb begin
    apply_pick = 2'd0;
    drain_pick = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (apply_pend[s]) begin
        apply_pick = 2'(s);
      end
      if (drain_pend[s]) begin
        drain_pick = 2'(s);
      end
    end
  end

  assign apply_free = !apply_valid || apply_last;
  assign drain_active = drain_valid && !apply_valid;

  assign el_shape = apply_valid ? apply_shape : drain_shape;
  assign el_step = apply_valid ? apply_step : drain_step;

  // Lengths of the winner's updates
  bins_t      sub_bins;
  logic [5:0] sub_bits;
  logic [2:0] n_sub;
  logic [2:0] n_el;
  logic [2:0] n_sb;
  logic [2:0] apply_len;
  logic [2:0] drain_len;

  assign sub_bins = hdr.b_slice ? b_sub_bins(el_sub_type, el_lst) : p_sub_bins(el_sub_type);
  assign sub_bits = sub_bins.bits;
  assign n_sub = (el_shape == 2'd3) ? sub_count(el_sub_type) : 3'd1;
  assign n_el = el_lst ? 3'd0 : n_sub;
  assign n_sb = (el_shape != 2'd3) ? 3'd0 : (hdr.b_slice ? sub_bins.len - 3'd2 : 3'd1);
  assign apply_len = (n_el > n_sb) ? n_el : ((n_sb == 3'd0) ? 3'd1 : n_sb);
  assign apply_last = apply_valid && (apply_index == apply_len - 3'd1);
  assign drain_len = el_lst ? n_sub : 3'd1;
  assign drain_last = drain_active && (drain_index == drain_len - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pend <= 4'd0;
      apply_valid <= 1'b0;
      apply_index <= 3'd0;
      drain_pend <= 4'd0;
      drain_valid <= 1'b0;
      drain_index <= 3'd0;
      for (int s = 0; s < 4; s++) begin
        applied[s] <= 3'd0;
      end
    end else if (state == M_BANK) begin
      apply_pend <= 4'd0;
      apply_valid <= 1'b0;
      drain_pend <= 4'd0;
      drain_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        applied[s] <= 3'd0;
      end
    end else begin
      // Apply jobs
      if (apply_valid && !apply_last) begin
        apply_index <= apply_index + 3'd1;
      end
      if (apply_last) begin
        applied[apply_shape] <= {1'b0, apply_step} + 3'd1;
        if (hdr.b_slice && (apply_step == steps_of(apply_shape))) begin
          drain_pend[apply_shape] <= 1'b1;
        end
      end
      if (apply_free) begin
        apply_index <= 3'd0;
        if (apply_pend != 4'd0) begin
          apply_valid <= 1'b1;
          apply_shape <= apply_pick;
          apply_step <= apply_pend_step[apply_pick];
          apply_pend[apply_pick] <= 1'b0;
        end else begin
          apply_valid <= step_done;
          apply_shape <= step_shape;
          apply_step <= step_index;
        end
      end
      if (step_done && (!apply_free || (apply_pend != 4'd0))) begin
        apply_pend[step_shape] <= 1'b1;
        apply_pend_step[step_shape] <= step_index;
      end

      // Drain jobs, step by step through a shape
      if (!drain_valid && (drain_pend != 4'd0)) begin
        drain_valid <= 1'b1;
        drain_shape <= drain_pick;
        drain_step <= 2'd0;
        drain_index <= 3'd0;
      end
      if (drain_active) begin
        drain_index <= drain_last ? 3'd0 : drain_index + 3'd1;
        if (drain_last) begin
          drain_step <= drain_step + 2'd1;
          if (drain_step == steps_of(drain_shape)) begin
            drain_valid <= 1'b0;
            drain_pend[drain_shape] <= 1'b0;
          end
        end
      end
    end
  end

  // State updater ports
  logic [2:0] up_index;

  assign up_index = apply_valid ? apply_index : drain_index;

  always_comb begin
    upd_valid = 1'b0;
    upd_bank = el_shape;
    upd = '0;
    upd.ref_idx = el_ref;
    upd.ref_inc = el_ref_inc;
    upd.mvd_en = 1'b1;
    upd.ax = el_ax[up_index[1:0]];
    upd.ay = el_ay[up_index[1:0]];
    upd.incx = el_inc[up_index[1:0]].incx;
    upd.incy = el_inc[up_index[1:0]].incy;
    if (apply_valid) begin
      upd_valid = (apply_index < n_el);
      upd.ref_en = (apply_index == 3'd0) && (hdr.nref0 != 2'd0);
    end else if (drain_active) begin
      upd_valid = el_lst;
      upd.ref_en = (drain_index == 3'd0) && (hdr.nref1 != 2'd0);
    end
  end

  always_comb begin
    sb_valid = apply_valid && (apply_index < n_sb);
    sb_en = 4'd0;
    sb_bin = 4'd0;
    if (!hdr.b_slice) begin
      for (int i = 0; i < 3; i++) begin
        sb_en[i] = (3'(i) < sub_bins.len);
        sb_bin[i] = sub_bits[i];
      end
    end else if (apply_index == 3'd0) begin
      sb_en[0] = 1'b1;
      sb_bin[0] = sub_bits[0];
      sb_en[1] = 1'b1;
      sb_bin[1] = sub_bits[1];
      sb_en[sub_bits[1] ? 2 : 3] = 1'b1;
      sb_bin[sub_bits[1] ? 2 : 3] = sub_bits[2];
    end else begin
      sb_en[3] = 1'b1;
      sb_bin[3] = sub_bits[apply_index + 3'd2];
    end
  end

  // mb_type strings of B shapes are known once their lists are
  always_comb begin
    step_req = 4'd0;
    if (step_done && hdr.b_slice && (step_index == steps_of(step_shape)) && (step_shape != 2'd3)) begin
      step_req[step_shape] = 1'b1;
    end
  end

  // Every bank final, so that the fourth beat may leave
  assign final_ok = (shape_ready == 4'hF) && (mt_done == 4'hF) && pre_done && !apply_valid &&
                    (apply_pend == 4'd0) && !drain_valid && (drain_pend == 4'd0);

  // Final decision
  logic        fin_valid_q;
  logic [15:0] fin_data_q;
  logic        waiting;
  logic        fin_fits;
  logic        commit_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid_q <= 1'b0;
    end else begin
      fin_valid_q <= lfin_valid;
    end
  end

  always_ff @(posedge clk) begin
    fin_data_q <= lfin_data;
  end

  assign fin_fits = hdr.b_slice ? (fin_data_q[6:4] != 3'd4) :
                                  ((fin_data_q[6:4] != 3'd5) && (fin_data_q[6:4] != 3'd6));
  assign fin_accept = fin_valid_q && waiting && (fin_data_q[3:0] == tag) && fin_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      lfin_drop <= 1'b0;
      commit_go <= 1'b0;
      commit_second <= 1'b0;
      lmb_done <= 1'b0;
      lbusy <= 1'b0;
    end else begin
      if (sent_last) begin
        waiting <= 1'b1;
      end
      if (fin_accept) begin
        waiting <= 1'b0;
      end
      lfin_drop <= fin_valid_q && !fin_accept;
      commit_go <= fin_accept;
      commit_second <= commit_go;
      lmb_done <= commit_second;
      lbusy <= (state != M_IDLE) || hdr_valid || fetch_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_accept) begin
      commit_outcome <= fin_data_q[6:4];
      commit_intra <= fin_data_q[11:7];
      commit_col_zero <= fin_data_q[15:12];
    end
  end

endmodule
