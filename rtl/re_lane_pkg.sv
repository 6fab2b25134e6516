// Types and small functions shared by the lane units
package re_lane_pkg;

  // Motion of one 4x4 block in one list, as kept for neighbours
  typedef struct packed {
    logic [5:0]  absy;
    logic [5:0]  absx;
    logic [11:0] mvy;
    logic [13:0] mvx;
    logic        used;
    logic [1:0]  ref_idx;
  } motion_t;

  // Both lists of one 4x4 block
  typedef struct packed {
    motion_t l1;
    motion_t l0;
  } block_t;

  // A neighbour block for one list, as the predictor sees it
  typedef struct packed {
    logic        avail;
    logic        own;
    logic [1:0]  own_sub;
    logic        used;
    logic [1:0]  ref_idx;
    logic [11:0] mvy;
    logic [13:0] mvx;
    logic [5:0]  absy;
    logic [5:0]  absx;
  } nbr_t;

  // Vector and saturated absolute mvd of one walk position
  typedef struct packed {
    logic [11:0] mvy;
    logic [13:0] mvx;
    logic [5:0]  absy;
    logic [5:0]  absx;
  } place_t;

  // Context increments of the first mvd bins of one sub-partition
  typedef struct packed {
    logic [1:0] incy;
    logic [1:0] incx;
  } mvd_inc_t;

  // Position of a beat in the walk order
  typedef struct packed {
    logic [1:0] shape;
    logic [1:0] step;
    logic [5:0] part;
    logic [3:0] k;
    logic       lst;
  } walk_t;

  // MB header fields
  typedef struct packed {
    logic [6:0] width_m1;
    logic [7:0] slice_num;
    logic       first_mb;
    logic [1:0] idc;
    logic [5:0] qp;
    logic [1:0] nref1;
    logic [1:0] nref0;
    logic       b_slice;
    logic [6:0] mb_y;
    logic [6:0] mb_x;
  } header_t;

  // One mvd/ref_idx element of the state updater
  typedef struct packed {
    logic       ref_en;
    logic [1:0] ref_idx;
    logic [1:0] ref_inc;
    logic       mvd_en;
    logic [3:0] ax;
    logic [1:0] incx;
    logic [3:0] ay;
    logic [1:0] incy;
  } element_t;

  // Bin string of up to six bins, first bin in bit 0
  typedef struct packed {
    logic [2:0] len;
    logic [5:0] bits;
  } bins_t;

  localparam int SLOTS = 9;

  function automatic header_t header_of(input logic [63:0] word);
    header_t h;
    h.mb_x = word[15:9];
    h.mb_y = word[22:16];
    h.b_slice = word[23];
    h.nref0 = word[25:24];
    h.nref1 = word[27:26];
    h.qp = word[33:28];
    h.idc = word[35:34];
    h.first_mb = word[36];
    h.slice_num = word[44:37];
    h.width_m1 = word[51:45];
    return h;
  endfunction

  // Walk order

  function automatic walk_t walk_next(input walk_t w, input logic b_slice);
    walk_t n;
    n = w;
    if (w.shape != 2'd3) begin
      if (b_slice && !w.lst) begin
        n.lst = 1'b1;
      end else begin
        n.lst = 1'b0;
        n.part = w.part + 6'd1;
        case (w.part)
          6'd0: begin
            n.shape = 2'd1;
            n.step = 2'd0;
          end
          6'd1: n.step = 2'd1;
          6'd2: begin
            n.shape = 2'd2;
            n.step = 2'd0;
          end
          6'd3: n.step = 2'd1;
          default: begin
            n.shape = 2'd3;
            n.step = 2'd0;
            n.k = 4'd0;
          end
        endcase
      end
    end else if (w.k != 4'd8) begin
      n.k = w.k + 4'd1;
      n.part = w.part + 6'd1;
    end else if (b_slice && !w.lst) begin
      n.lst = 1'b1;
      n.k = 4'd0;
      n.part = w.part - 6'd8;
    end else begin
      n.lst = 1'b0;
      n.k = 4'd0;
      n.step = w.step + 2'd1;
      n.part = w.part + 6'd1;
    end
    return n;
  endfunction

  function automatic logic walk_last(input walk_t w, input logic b_slice);
    return (w.shape == 2'd3) && (w.step == 2'd3) && (w.k == 4'd8) && (w.lst == b_slice);
  endfunction

  function automatic logic step_first(input walk_t w);
    return !w.lst && ((w.shape != 2'd3) || (w.k == 4'd0));
  endfunction

  function automatic logic step_last(input walk_t w, input logic b_slice);
    return (w.lst == b_slice) && ((w.shape != 2'd3) || (w.k == 4'd8));
  endfunction

  function automatic logic [1:0] steps_of(input logic [1:0] shape);
    return (shape == 2'd0) ? 2'd0 : ((shape == 2'd3) ? 2'd3 : 2'd1);
  endfunction

  // Sub-partitions of an 8x8 block by beat index k

  function automatic logic [1:0] sub_type_of(input logic [3:0] k);
    if (k == 4'd0) begin
      return 2'd0;
    end else if (k <= 4'd2) begin
      return 2'd1;
    end else if (k <= 4'd4) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [3:0] sub_base(input logic [1:0] sub_type);
    case (sub_type)
      2'd0: return 4'd0;
      2'd1: return 4'd1;
      2'd2: return 4'd3;
      default: return 4'd5;
    endcase
  endfunction

  function automatic logic [1:0] sub_index_of(input logic [3:0] k);
    return 2'(k - sub_base(sub_type_of(k)));
  endfunction

  function automatic logic [2:0] sub_count(input logic [1:0] sub_type);
    case (sub_type)
      2'd0: return 3'd1;
      2'd3: return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic group_start(input walk_t w);
    return (w.shape != 2'd3) || (w.k == 4'd0) || (w.k == 4'd1) || (w.k == 4'd3) || (w.k == 4'd5);
  endfunction

  function automatic logic group_end(input walk_t w);
    return (w.shape != 2'd3) || (w.k == 4'd0) || (w.k == 4'd2) || (w.k == 4'd4) || (w.k == 4'd8);
  endfunction

  // Top-left 4x4 position (in the block) of sub-partition j
  function automatic logic [1:0] sub_origin(input logic [1:0] sub_type, input logic [1:0] j);
    case (sub_type)
      2'd0: return 2'd0;
      2'd1: return j[0] ? 2'd2 : 2'd0;
      2'd2: return j[0] ? 2'd1 : 2'd0;
      default: return j;
    endcase
  endfunction

  // Sub-partition that covers 4x4 position q of the block
  function automatic logic [1:0] sub_cover(input logic [1:0] sub_type, input logic [1:0] q);
    case (sub_type)
      2'd0: return 2'd0;
      2'd1: return {1'b0, q[1]};
      2'd2: return {1'b0, q[0]};
      default: return q;
    endcase
  endfunction

  // Predictor slot of a beat: k in the 8x8 walk, a fixed place per (partition, list) before it
  function automatic logic [3:0] slot_of(input walk_t w);
    if (w.shape == 2'd3) begin
      return w.k;
    end
    case (w.part)
      6'd0: return {3'd0, w.lst};
      6'd1: return 4'd2 + {3'd0, w.lst};
      6'd2: return 4'd4 + {3'd0, w.lst};
      6'd3: return 4'd6 + {3'd0, w.lst};
      default: return 4'd7 + {3'd0, w.lst};
    endcase
  endfunction

  // Context states, {valMPS, pStateIdx}

  function automatic logic [6:0] trans_bin(input logic [6:0] state, input logic bin);
    logic [5:0] s;
    logic       m;
    s = state[5:0];
    m = state[6];
    if (bin == m) begin
      return {m, (s == 6'd62) ? s : s + 6'd1};
    end
    return {(s == 6'd0) ? !m : m, re_tables_pkg::trans_lps(s)};
  endfunction

  function automatic logic [7:0] cost_of(input logic [6:0] state, input logic bin);
    if (bin == state[6]) begin
      return re_tables_pkg::cost_mps(state[5:0]);
    end
    return re_tables_pkg::cost_lps(state[5:0]);
  endfunction

  // Bin strings of the syntax elements

  function automatic bins_t p_mb_type_bins(input logic [1:0] shape);
    case (shape)
      2'd0: return {3'd3, 6'b000000};
      2'd1: return {3'd3, 6'b000110};
      2'd2: return {3'd3, 6'b000010};
      default: return {3'd3, 6'b000100};
    endcase
  endfunction

  // lists: list of step 0 in bit 0, of step 1 in bit 1
  function automatic bins_t b_mb_type_bins(input logic [1:0] shape, input logic [1:0] lists);
    if (shape == 2'd0) begin
      return lists[0] ? {3'd3, 6'b000101} : {3'd3, 6'b000001};
    end
    if (shape == 2'd3) begin
      return {3'd6, 6'b111111};
    end
    case ({shape[1], lists})
      3'b000: return {3'd6, 6'b100011};
      3'b100: return {3'd6, 6'b010011};
      3'b011: return {3'd6, 6'b110011};
      3'b111: return {3'd6, 6'b001011};
      3'b010: return {3'd6, 6'b101011};
      3'b110: return {3'd6, 6'b011011};
      3'b001: return {3'd6, 6'b111011};
      default: return {3'd6, 6'b011111};
    endcase
  endfunction

  function automatic bins_t p_sub_bins(input logic [1:0] sub_type);
    case (sub_type)
      2'd0: return {3'd1, 6'b000001};
      2'd1: return {3'd2, 6'b000000};
      2'd2: return {3'd3, 6'b000110};
      default: return {3'd3, 6'b000010};
    endcase
  endfunction

  function automatic bins_t b_sub_bins(input logic [1:0] sub_type, input logic lst);
    case ({sub_type, lst})
      3'b000: return {3'd3, 6'b000001};
      3'b001: return {3'd3, 6'b000101};
      3'b010: return {3'd5, 6'b010011};
      3'b100: return {3'd5, 6'b001011};
      3'b011: return {3'd5, 6'b011011};
      3'b101: return {3'd6, 6'b000111};
      3'b110: return {3'd6, 6'b110111};
      default: return {3'd5, 6'b001111};
    endcase
  endfunction

endpackage
