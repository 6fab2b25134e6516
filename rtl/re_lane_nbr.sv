// Neighbour data of the lane.
// The left MB's right column, the above-left block (D) and the above-right block are kept in
// registers; the MB above stays on the outputs of the six line SRAMs, which are read once per MB
// and written once at commit. Each walk keeps its chosen vectors here, and for every beat we select
// the A, B and C neighbours of its partition (C already replaced by D) for the predictor. At commit
// the chosen outcome's right column goes to the left registers and its bottom row to the line.
module re_lane_nbr
  import re_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  header_t           hdr,
  input  logic              line_start,
  output logic              line_done,

  input  walk_t             s0_walk,
  output nbr_t              s0_a,
  output nbr_t              s0_b,
  output nbr_t              s0_c,
  output logic [1:0]        s0_ref_inc,

  input  logic              cap_en,
  input  logic              cap_lst,
  input  logic [3:0][25:0]  cap_pmv,

  input  logic              copy_en,
  input  logic [1:0]        copy_shape,
  input  logic [1:0]        copy_step,
  input  logic              copy_lst,
  input  logic [1:0]        copy_ref,
  input  logic [1:0]        copy_sub_type,
  input  logic [1:0]        copy_ref_inc,
  input  place_t [3:0]      copy_place,
  input  mvd_inc_t [3:0]    copy_inc,

  input  logic [1:0]        el_shape,
  input  logic [1:0]        el_step,
  output logic              el_lst,
  output logic [1:0]        el_ref,
  output logic [1:0]        el_sub_type,
  output logic [1:0]        el_ref_inc,
  output logic [3:0][3:0]   el_ax,
  output logic [3:0][3:0]   el_ay,
  output mvd_inc_t [3:0]    el_inc,

  output logic [3:0][11:0]  choices,
  output logic [7:0]        sub_types,
  output logic [1:0]        part_lists,
  output logic [1:0]        part_lists_8x16,
  output logic              list_16x16,
  output logic [1:0]        mb_inc,

  input  logic              commit_go,
  input  logic [2:0]        commit_outcome,
  input  logic [3:0]        commit_col_zero,
  output logic              line_write
);

  // Source codes of a neighbour block
  localparam logic [5:0] SRC_NONE = 6'd0;
  localparam logic [5:0] SRC_LEFT = 6'd1;
  localparam logic [5:0] SRC_ABOVE = 6'd5;
  localparam logic [5:0] SRC_AR = 6'd9;
  localparam logic [5:0] SRC_DREG = 6'd10;
  localparam logic [5:0] SRC_REC1 = 6'd11;
  localparam logic [5:0] SRC_REC3 = 6'd12;
  localparam logic [5:0] SRC_BLK = 6'd13;
  localparam logic [5:0] SRC_OWN = 6'd29;

  logic [5:0]   sram_ce;
  logic         sram_we;
  logic [6:0]   sram_addr [6];
  logic [383:0] sram_wdata;
  logic [383:0] sram_rdata;
  logic [1:0]   line_phase;
  logic         line_busy;

  block_t       left_blk [4];
  logic [7:0]   left_slice;
  logic         left_direct;
  block_t       ar_blk;
  logic [7:0]   ar_slice;
  block_t       d_blk;
  logic [7:0]   d_slice;
  block_t       above_blk [4];
  logic [7:0]   above_slice;
  logic         above_direct;

  logic         avail_a;
  logic         avail_b;
  logic         avail_c;
  logic         avail_d;
  logic         left_inc;
  logic         above_inc;

  logic             rec_lst [5];
  logic [1:0]       rec_ref [5];
  logic [1:0]       rec_ref_inc [5];
  mvd_inc_t         rec_inc [5];
  place_t           rec_place [5];
  logic             blk_lst [4];
  logic [1:0]       blk_ref [4];
  logic [1:0]       blk_sub [4];
  logic [1:0]       blk_ref_inc [4];
  mvd_inc_t [3:0]   blk_inc [4];
  place_t [3:0]     blk_place [4];

  logic [2:0]   ref_direct [2];
  logic [25:0]  pmv_direct [2];
  logic [25:0]  pmv_skip;
  logic         skip_zero;

  // Line SRAMs: block 0 with slice and direct flag in macros 0 and 1, blocks 1 to 3 in macros 2 to 5
  for (genvar i = 0; i < 6; i++) begin : gen_line
    re_sram_128x64 u_line (
      .clk  (clk),
      .ce   (sram_ce[i]),
      .we   (sram_we),
      .addr (sram_addr[i]),
      .wdata(sram_wdata[64 * i +: 64]),
      .rdata(sram_rdata[64 * i +: 64])
    );
  end

  always_comb begin
    above_blk[0] = block_t'(sram_rdata[81:0]);
    above_blk[1] = block_t'(sram_rdata[209:128]);
    above_blk[2] = block_t'(sram_rdata[291:210]);
    above_blk[3] = block_t'(sram_rdata[373:292]);
  end

  assign above_slice = sram_rdata[89:82];
  assign line_write = sram_we;
  assign above_direct = sram_rdata[90];

  // Line read at MB start: macros 0 and 1 first read the above-right word, then the above word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      line_phase <= 2'd0;
      line_done <= 1'b0;
      sram_ce <= 6'd0;
      sram_we <= 1'b0;
    end else begin
      line_done <= 1'b0;
      sram_ce <= 6'd0;
      sram_we <= 1'b0;
      if (commit_go) begin
        sram_ce <= 6'b111111;
        sram_we <= 1'b1;
      end else if (line_start) begin
        line_busy <= 1'b1;
        line_phase <= 2'd0;
        sram_ce <= 6'b111111;
      end else if (line_busy) begin
        line_phase <= line_phase + 2'd1;
        if (line_phase == 2'd0) begin
          sram_ce <= 6'b000011;
        end
        if (line_phase == 2'd2) begin
          line_busy <= 1'b0;
          line_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      sram_addr[0] <= hdr.mb_x + 7'd1;
      sram_addr[1] <= hdr.mb_x + 7'd1;
      for (int i = 2; i < 6; i++) begin
        sram_addr[i] <= hdr.mb_x;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        sram_addr[i] <= hdr.mb_x;
      end
    end
  end

  // Above-right block, one cycle before the above word replaces it
  always_ff @(posedge clk) begin
    if (line_busy && (line_phase == 2'd1)) begin
      ar_blk <= block_t'(sram_rdata[81:0]);
      ar_slice <= sram_rdata[89:82];
    end
  end

  // MB neighbour availability, by position and slice number
  always_ff @(posedge clk) begin
    if (line_busy && (line_phase == 2'd2)) begin
      avail_a <= (hdr.mb_x != 7'd0) && (left_slice == hdr.slice_num);
      avail_b <= (hdr.mb_y != 7'd0) && (above_slice == hdr.slice_num);
      avail_c <= (hdr.mb_y != 7'd0) && (hdr.mb_x != hdr.width_m1) && (ar_slice == hdr.slice_num);
      avail_d <= (hdr.mb_y != 7'd0) && (hdr.mb_x != 7'd0) && (d_slice == hdr.slice_num);
      left_inc <= (hdr.mb_x != 7'd0) && (left_slice == hdr.slice_num) && !left_direct;
      above_inc <= (hdr.mb_y != 7'd0) && (above_slice == hdr.slice_num) && !above_direct;
    end
  end

  assign mb_inc = {1'b0, left_inc} + {1'b0, above_inc};

  // Neighbour location

  function automatic logic [5:0] locate(input logic [1:0] shape, input logic [1:0] step,
                                        input logic [1:0] sub_type, input logic [1:0] sub,
                                        input logic signed [3:0] px, input logic signed [3:0] py);
    logic [1:0] blk_of;
    logic [1:0] q;
    logic [1:0] covering;
    if (py < 0) begin
      if (px < 0) begin
        return SRC_DREG;
      end
      if (px < 4) begin
        return SRC_ABOVE + 6'(px[1:0]);
      end
      return SRC_AR;
    end
    if (px < 0) begin
      return SRC_LEFT + 6'(py[1:0]);
    end
    if (px > 3) begin
      return SRC_NONE;
    end
    case (shape)
      2'd1: return ((py < 2) && (step == 2'd1)) ? SRC_REC1 : SRC_NONE;
      2'd2: return ((px < 2) && (step == 2'd1)) ? SRC_REC3 : SRC_NONE;
      2'd3: begin
        blk_of = {py[1], px[1]};
        q = {py[0], px[0]};
        covering = sub_cover(sub_type, q);
        if (blk_of < step) begin
          return SRC_BLK + {2'd0, blk_of, q};
        end
        if ((blk_of == step) && (covering < sub)) begin
          return SRC_OWN + {4'd0, covering};
        end
        return SRC_NONE;
      end
      default: return SRC_NONE;
    endcase
  endfunction

  function automatic nbr_t from_ext(input block_t b, input logic lst, input logic avail);
    nbr_t n;
    motion_t m;
    m = lst ? b.l1 : b.l0;
    n.avail = avail;
    n.own = 1'b0;
    n.own_sub = 2'd0;
    n.used = avail && m.used;
    n.ref_idx = m.ref_idx;
    n.mvy = n.used ? m.mvy : 12'd0;
    n.mvx = n.used ? m.mvx : 14'd0;
    n.absy = n.used ? m.absy : 6'd0;
    n.absx = n.used ? m.absx : 6'd0;
    return n;
  endfunction

  function automatic nbr_t from_place(input logic pick_lst, input logic [1:0] pick_ref, input place_t p,
                                      input logic lst);
    nbr_t n;
    n.avail = 1'b1;
    n.own = 1'b0;
    n.own_sub = 2'd0;
    n.used = (pick_lst == lst);
    n.ref_idx = pick_ref;
    n.mvy = n.used ? p.mvy : 12'd0;
    n.mvx = n.used ? p.mvx : 14'd0;
    n.absy = n.used ? p.absy : 6'd0;
    n.absx = n.used ? p.absx : 6'd0;
    return n;
  endfunction

  function automatic nbr_t from_own(input logic [1:0] sub);
    nbr_t n;
    n = '0;
    n.avail = 1'b1;
    n.own = 1'b1;
    n.own_sub = sub;
    n.used = 1'b1;
    return n;
  endfunction


  // Beat geometry
  logic signed [3:0] bx;
  logic signed [3:0] by;
  logic signed [3:0] bw;
  logic [1:0]        s0_sub_type;
  logic [1:0]        s0_sub;
  logic [1:0]        s0_origin;
  logic [5:0]        src_a;
  logic [5:0]        src_b;
  logic [5:0]        src_c;
  logic [5:0]        src_d;
  nbr_t              nbr_c;
  nbr_t              nbr_d;
  logic              lst;
  logic              direct_a;
  logic              direct_b;
  logic              cond_a;
  logic              cond_b;

  assign lst = s0_walk.lst;
  assign s0_sub_type = sub_type_of(s0_walk.k);
  assign s0_sub = sub_index_of(s0_walk.k);
  assign s0_origin = sub_origin(s0_sub_type, s0_sub);

  always_comb begin
    case (s0_walk.part)
      6'd0: begin
        bx = 4'sd0;
        by = 4'sd0;
        bw = 4'sd4;
      end
      6'd1: begin
        bx = 4'sd0;
        by = 4'sd0;
        bw = 4'sd4;
      end
      6'd2: begin
        bx = 4'sd0;
        by = 4'sd2;
        bw = 4'sd4;
      end
      6'd3: begin
        bx = 4'sd0;
        by = 4'sd0;
        bw = 4'sd2;
      end
      6'd4: begin
        bx = 4'sd2;
        by = 4'sd0;
        bw = 4'sd2;
      end
      default: begin
        bx = $signed({2'b00, s0_walk.step[0], s0_origin[0]});
        by = $signed({2'b00, s0_walk.step[1], s0_origin[1]});
        bw = ((s0_sub_type == 2'd0) || (s0_sub_type == 2'd1)) ? 4'sd2 : 4'sd1;
      end
    endcase
  end

  // The next beat's position is stable for at least two cycles before its S0, so its sources are
  // located one cycle ahead
  always_ff @(posedge clk) begin
    src_a <= locate(s0_walk.shape, s0_walk.step, s0_sub_type, s0_sub, bx - 4'sd1, by);
    src_b <= locate(s0_walk.shape, s0_walk.step, s0_sub_type, s0_sub, bx, by - 4'sd1);
    src_c <= locate(s0_walk.shape, s0_walk.step, s0_sub_type, s0_sub, bx + bw, by - 4'sd1);
    src_d <= locate(s0_walk.shape, s0_walk.step, s0_sub_type, s0_sub, bx - 4'sd1, by - 4'sd1);
  end

  // A: left column, the 8x16 left partition, earlier blocks, own sub-partitions
  always_comb begin
    case (src_a)
      SRC_LEFT: s0_a = from_ext(left_blk[0], lst, avail_a);
      SRC_LEFT + 6'd1: s0_a = from_ext(left_blk[1], lst, avail_a);
      SRC_LEFT + 6'd2: s0_a = from_ext(left_blk[2], lst, avail_a);
      SRC_LEFT + 6'd3: s0_a = from_ext(left_blk[3], lst, avail_a);
      SRC_REC3: s0_a = from_place(rec_lst[3], rec_ref[3], rec_place[3], lst);
      SRC_BLK + 6'd1: s0_a = from_place(blk_lst[0], blk_ref[0], blk_place[0][1], lst);
      SRC_BLK + 6'd3: s0_a = from_place(blk_lst[0], blk_ref[0], blk_place[0][3], lst);
      SRC_BLK + 6'd9: s0_a = from_place(blk_lst[2], blk_ref[2], blk_place[2][1], lst);
      SRC_BLK + 6'd11: s0_a = from_place(blk_lst[2], blk_ref[2], blk_place[2][3], lst);
      SRC_OWN: s0_a = from_own(2'd0);
      SRC_OWN + 6'd2: s0_a = from_own(2'd2);
      default: s0_a = '0;
    endcase
  end

  // B: above row, the 16x8 upper partition, earlier blocks, own sub-partitions
  always_comb begin
    case (src_b)
      SRC_ABOVE: s0_b = from_ext(above_blk[0], lst, avail_b);
      SRC_ABOVE + 6'd1: s0_b = from_ext(above_blk[1], lst, avail_b);
      SRC_ABOVE + 6'd2: s0_b = from_ext(above_blk[2], lst, avail_b);
      SRC_ABOVE + 6'd3: s0_b = from_ext(above_blk[3], lst, avail_b);
      SRC_REC1: s0_b = from_place(rec_lst[1], rec_ref[1], rec_place[1], lst);
      SRC_BLK + 6'd2: s0_b = from_place(blk_lst[0], blk_ref[0], blk_place[0][2], lst);
      SRC_BLK + 6'd3: s0_b = from_place(blk_lst[0], blk_ref[0], blk_place[0][3], lst);
      SRC_BLK + 6'd6: s0_b = from_place(blk_lst[1], blk_ref[1], blk_place[1][2], lst);
      SRC_BLK + 6'd7: s0_b = from_place(blk_lst[1], blk_ref[1], blk_place[1][3], lst);
      SRC_OWN: s0_b = from_own(2'd0);
      SRC_OWN + 6'd1: s0_b = from_own(2'd1);
      default: s0_b = '0;
    endcase
  end

  always_comb begin
    case (src_c)
      SRC_ABOVE + 6'd1: nbr_c = from_ext(above_blk[1], lst, avail_b);
      SRC_ABOVE + 6'd2: nbr_c = from_ext(above_blk[2], lst, avail_b);
      SRC_ABOVE + 6'd3: nbr_c = from_ext(above_blk[3], lst, avail_b);
      SRC_AR: nbr_c = from_ext(ar_blk, lst, avail_c);
      SRC_BLK + 6'd3: nbr_c = from_place(blk_lst[0], blk_ref[0], blk_place[0][3], lst);
      SRC_BLK + 6'd6: nbr_c = from_place(blk_lst[1], blk_ref[1], blk_place[1][2], lst);
      SRC_BLK + 6'd7: nbr_c = from_place(blk_lst[1], blk_ref[1], blk_place[1][3], lst);
      SRC_OWN + 6'd1: nbr_c = from_own(2'd1);
      default: nbr_c = '0;
    endcase
  end

  always_comb begin
    case (src_d)
      SRC_DREG: nbr_d = from_ext(d_blk, lst, avail_d);
      SRC_LEFT: nbr_d = from_ext(left_blk[0], lst, avail_a);
      SRC_LEFT + 6'd1: nbr_d = from_ext(left_blk[1], lst, avail_a);
      SRC_LEFT + 6'd2: nbr_d = from_ext(left_blk[2], lst, avail_a);
      SRC_ABOVE: nbr_d = from_ext(above_blk[0], lst, avail_b);
      SRC_ABOVE + 6'd1: nbr_d = from_ext(above_blk[1], lst, avail_b);
      SRC_ABOVE + 6'd2: nbr_d = from_ext(above_blk[2], lst, avail_b);
      SRC_BLK + 6'd1: nbr_d = from_place(blk_lst[0], blk_ref[0], blk_place[0][1], lst);
      SRC_BLK + 6'd2: nbr_d = from_place(blk_lst[0], blk_ref[0], blk_place[0][2], lst);
      SRC_BLK + 6'd3: nbr_d = from_place(blk_lst[0], blk_ref[0], blk_place[0][3], lst);
      SRC_BLK + 6'd6: nbr_d = from_place(blk_lst[1], blk_ref[1], blk_place[1][2], lst);
      SRC_BLK + 6'd9: nbr_d = from_place(blk_lst[2], blk_ref[2], blk_place[2][1], lst);
      SRC_OWN: nbr_d = from_own(2'd0);
      default: nbr_d = '0;
    endcase
  end

  assign s0_c = nbr_c.avail ? nbr_c : nbr_d;

  // ref_idx context increment from A and B of the partition (never an own sub-partition there)
  assign direct_a = (src_a >= SRC_LEFT) && (src_a < SRC_ABOVE) && left_direct;
  assign direct_b = (src_b >= SRC_ABOVE) && (src_b < SRC_AR) && above_direct;
  assign cond_a = s0_a.used && !s0_a.own && (s0_a.ref_idx != 2'd0) && !direct_a;
  assign cond_b = s0_b.used && !s0_b.own && (s0_b.ref_idx != 2'd0) && !direct_b;
  assign s0_ref_inc = {cond_b, cond_a};

  // Walk data, one gated clock per record
  logic [2:0] copy_rec;

  assign copy_rec = (copy_shape == 2'd0) ? 3'd0 : (((copy_shape == 2'd1) ? 3'd1 : 3'd3) + {2'd0, copy_step[0]});

  for (genvar i = 0; i < 5; i++) begin : gen_rec
    logic       rec_clk;
    logic       lst_q;
    logic [1:0] ref_q;
    logic [1:0] ref_inc_q;
    mvd_inc_t   inc_q;
    place_t     place_q;

    re_clk_gate u_gate (
      .clk    (clk),
      .enable (copy_en && (copy_shape != 2'd3) && (copy_rec == 3'(i))),
      .scan_en(scan_en),
      .gclk   (rec_clk)
    );

    always_ff @(posedge rec_clk) begin
      lst_q <= copy_lst;
      ref_q <= copy_ref;
      ref_inc_q <= copy_ref_inc;
      inc_q <= copy_inc[0];
      place_q <= copy_place[0];
    end

    assign rec_lst[i] = lst_q;
    assign rec_ref[i] = ref_q;
    assign rec_ref_inc[i] = ref_inc_q;
    assign rec_inc[i] = inc_q;
    assign rec_place[i] = place_q;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_blk
    logic           blk_clk;
    logic           lst_q;
    logic [1:0]     ref_q;
    logic [1:0]     sub_q;
    logic [1:0]     ref_inc_q;
    mvd_inc_t [3:0] inc_q;
    place_t [3:0]   place_q;

    re_clk_gate u_gate (
      .clk    (clk),
      .enable (copy_en && (copy_shape == 2'd3) && (copy_step == 2'(i))),
      .scan_en(scan_en),
      .gclk   (blk_clk)
    );

    always_ff @(posedge blk_clk) begin
      lst_q <= copy_lst;
      ref_q <= copy_ref;
      sub_q <= copy_sub_type;
      ref_inc_q <= copy_ref_inc;
      inc_q <= copy_inc;
      place_q <= copy_place;
    end

    assign blk_lst[i] = lst_q;
    assign blk_ref[i] = ref_q;
    assign blk_sub[i] = sub_q;
    assign blk_ref_inc[i] = ref_inc_q;
    assign blk_inc[i] = inc_q;
    assign blk_place[i] = place_q;
  end

  // Element read for the state updater
  logic [2:0]   el_rec;
  place_t [3:0] el_places;

  assign el_rec = (el_shape == 2'd0) ? 3'd0 : (((el_shape == 2'd1) ? 3'd1 : 3'd3) + {2'd0, el_step[0]});

  function automatic logic [3:0] sat9(input logic [5:0] value);
    return (value > 6'd9) ? 4'd9 : value[3:0];
  endfunction

  always_comb begin
    el_inc = '0;
    el_places = '0;
    if (el_shape == 2'd3) begin
      el_lst = blk_lst[el_step];
      el_ref = blk_ref[el_step];
      el_sub_type = blk_sub[el_step];
      el_ref_inc = blk_ref_inc[el_step];
      el_inc = blk_inc[el_step];
      el_places = blk_place[el_step];
    end else begin
      el_lst = rec_lst[el_rec];
      el_ref = rec_ref[el_rec];
      el_sub_type = 2'd0;
      el_ref_inc = rec_ref_inc[el_rec];
      el_inc[0] = rec_inc[el_rec];
      el_places[0] = rec_place[el_rec];
    end
  end

  always_comb begin
    place_t origin;
    for (int j = 0; j < 4; j++) begin
      origin = el_places[sub_origin(el_sub_type, 2'(j))];
      el_ax[j] = sat9(origin.absx);
      el_ay[j] = sat9(origin.absy);
    end
  end

  // Decision fields
  always_comb begin
    choices[0] = {9'd0, rec_lst[0], rec_ref[0]};
    choices[1] = {6'd0, rec_lst[2], rec_ref[2], rec_lst[1], rec_ref[1]};
    choices[2] = {6'd0, rec_lst[4], rec_ref[4], rec_lst[3], rec_ref[3]};
    choices[3] = {blk_lst[3], blk_ref[3], blk_lst[2], blk_ref[2], blk_lst[1], blk_ref[1], blk_lst[0], blk_ref[0]};
    sub_types = {blk_sub[3], blk_sub[2], blk_sub[1], blk_sub[0]};
  end

  assign list_16x16 = rec_lst[0];
  assign part_lists = {rec_lst[2], rec_lst[1]};
  assign part_lists_8x16 = {rec_lst[4], rec_lst[3]};

  // P skip and spatial direct
  function automatic logic [2:0] ref_of(input motion_t m, input logic avail);
    return (avail && m.used) ? {1'b0, m.ref_idx} : 3'b111;
  endfunction

  function automatic logic [2:0] min_positive(input logic [2:0] a, input logic [2:0] b);
    if (!a[2] && !b[2]) begin
      return (a < b) ? a : b;
    end
    return a[2] ? b : a;
  endfunction

  logic [2:0] ref_c_list [2];

  // The MB's A (left, row 0), B (above, column 0) and C (or D) blocks
  block_t mb_a;
  block_t mb_b;
  block_t mb_c;

  assign mb_a = left_blk[0];
  assign mb_b = above_blk[0];
  assign mb_c = avail_c ? ar_blk : d_blk;

  always_comb begin
    ref_c_list[0] = ref_of(mb_c.l0, avail_c || avail_d);
    ref_c_list[1] = ref_of(mb_c.l1, avail_c || avail_d);
    ref_direct[0] = min_positive(ref_of(mb_a.l0, avail_a), min_positive(ref_of(mb_b.l0, avail_b), ref_c_list[0]));
    ref_direct[1] = min_positive(ref_of(mb_a.l1, avail_a), min_positive(ref_of(mb_b.l1, avail_b), ref_c_list[1]));
  end

  always_comb begin
    skip_zero = !avail_a || !avail_b;
    if (mb_a.l0.used && (mb_a.l0.ref_idx == 2'd0) && (mb_a.l0.mvx == 14'd0) && (mb_a.l0.mvy == 12'd0)) begin
      skip_zero = 1'b1;
    end
    if (mb_b.l0.used && (mb_b.l0.ref_idx == 2'd0) && (mb_b.l0.mvx == 14'd0) && (mb_b.l0.mvy == 12'd0)) begin
      skip_zero = 1'b1;
    end
  end

  // The spatial direct references are captured with the direct vectors that they select, so that
  // the commit (the left registers in the commit_go cycle, the line word in the next) stores the
  // references that the MB was priced against, whatever the left and D registers hold by then
  logic [2:0] ref_cap [2];

  always_ff @(posedge clk) begin
    if (cap_en && !cap_lst) begin
      pmv_skip <= skip_zero ? 26'd0 : cap_pmv[0];
      pmv_direct[0] <= cap_pmv[ref_direct[0][1:0]];
      ref_cap[0] <= ref_direct[0];
    end
    if (cap_en && cap_lst) begin
      pmv_direct[1] <= cap_pmv[ref_direct[1][1:0]];
      ref_cap[1] <= ref_direct[1];
    end
  end

  // Commit: outcome records of the right column and the bottom row
  function automatic block_t from_pick(input logic pick_lst, input logic [1:0] pick_ref, input place_t p);
    block_t b;
    motion_t m;
    m.absy = p.absy;
    m.absx = p.absx;
    m.mvy = p.mvy;
    m.mvx = p.mvx;
    m.used = 1'b1;
    m.ref_idx = pick_ref;
    b.l0 = pick_lst ? '0 : m;
    b.l1 = pick_lst ? m : '0;
    return b;
  endfunction

  function automatic block_t direct_block(input logic zero_both, input logic [2:0] ref0, input logic [2:0] ref1,
                                          input logic [25:0] pmv0, input logic [25:0] pmv1, input logic col_zero);
    block_t b;
    b = '0;
    if (zero_both) begin
      b.l0.used = 1'b1;
      b.l1.used = 1'b1;
    end else begin
      if (!ref0[2]) begin
        b.l0.used = 1'b1;
        b.l0.ref_idx = ref0[1:0];
        if (!((ref0[1:0] == 2'd0) && col_zero)) begin
          {b.l0.mvy, b.l0.mvx} = pmv0;
        end
      end
      if (!ref1[2]) begin
        b.l1.used = 1'b1;
        b.l1.ref_idx = ref1[1:0];
        if (!((ref1[1:0] == 2'd0) && col_zero)) begin
          {b.l1.mvy, b.l1.mvx} = pmv1;
        end
      end
    end
    return b;
  endfunction

  // One assembler of four positions: in the commit_go cycle the right column (3, y) for the left
  // registers, in the next cycle the bottom row (x, 3) for the line write
  block_t     out_blk [4];
  logic       bottom;
  logic       zero_both;
  block_t     skip_blk;
  logic [3:0] col_zero_at;

  assign bottom = sram_we;
  assign zero_both = ref_cap[0][2] && ref_cap[1][2];

  always_comb begin
    skip_blk = '0;
    skip_blk.l0.used = 1'b1;
    {skip_blk.l0.mvy, skip_blk.l0.mvx} = pmv_skip;
  end

  // 8x8 block of each position: (3, 0) and (3, 1) in block 1, (0, 3) and (1, 3) in block 2, the rest in 3
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      col_zero_at[p] = commit_col_zero[(p < 2) ? (bottom ? 2 : 1) : 3];
    end
  end

  // 8x8 walk: (3, 0) q1 and (3, 1) q3 of block 1, (0, 3) q2 and (1, 3) q3 of block 2, then block 3
  logic [1:0] blk_at [4];
  place_t     pos_at [4];

  always_comb begin
    blk_at[0] = bottom ? 2'd2 : 2'd1;
    blk_at[1] = bottom ? 2'd2 : 2'd1;
    blk_at[2] = 2'd3;
    blk_at[3] = 2'd3;
    pos_at[0] = bottom ? blk_place[2][2] : blk_place[1][1];
    pos_at[1] = bottom ? blk_place[2][3] : blk_place[1][3];
    pos_at[2] = bottom ? blk_place[3][2] : blk_place[3][1];
    pos_at[3] = blk_place[3][3];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      out_blk[p] = '0;
      case (commit_outcome)
        3'd0: out_blk[p] = from_pick(rec_lst[0], rec_ref[0], rec_place[0]);
        3'd1: begin
          if (bottom || (p >= 2)) begin
            out_blk[p] = from_pick(rec_lst[2], rec_ref[2], rec_place[2]);
          end else begin
            out_blk[p] = from_pick(rec_lst[1], rec_ref[1], rec_place[1]);
          end
        end
        3'd2: begin
          if (bottom && (p < 2)) begin
            out_blk[p] = from_pick(rec_lst[3], rec_ref[3], rec_place[3]);
          end else begin
            out_blk[p] = from_pick(rec_lst[4], rec_ref[4], rec_place[4]);
          end
        end
        3'd3: begin
          out_blk[p] = from_pick(blk_lst[blk_at[p]], blk_ref[blk_at[p]], pos_at[p]);
        end
        3'd4: out_blk[p] = skip_blk;
        3'd5, 3'd6: out_blk[p] = direct_block(zero_both, ref_cap[0], ref_cap[1], pmv_direct[0],
                                              pmv_direct[1], col_zero_at[p]);
        default: begin
        end
      endcase
    end
  end

  // Left and above-left registers
  logic left_clk;

  re_clk_gate u_left_gate (
    .clk    (clk),
    .enable (commit_go),
    .scan_en(scan_en),
    .gclk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    for (int i = 0; i < 4; i++) begin
      left_blk[i] <= out_blk[i];
    end
    left_slice <= hdr.slice_num;
    left_direct <= (commit_outcome == 3'd5) || (commit_outcome == 3'd6);
    d_blk <= above_blk[3];
    d_slice <= above_slice;
  end

  // Line word of the commit, sampled by the SRAMs in the cycle after commit_go
  always_comb begin
    sram_wdata = '0;
    sram_wdata[81:0] = out_blk[0];
    sram_wdata[89:82] = hdr.slice_num;
    sram_wdata[90] = (commit_outcome == 3'd5) || (commit_outcome == 3'd6);
    sram_wdata[209:128] = out_blk[1];
    sram_wdata[291:210] = out_blk[2];
    sram_wdata[373:292] = out_blk[3];
  end

endmodule
