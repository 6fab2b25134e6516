// ref_idx, sub_mb_type and mb_type binarizers of the lane.
// ref_idx and sub_mb_type rates of a beat come straight from the pricing cost table. The mb_type of
// each shape is handled by a small job, one bin per cycle once the shape's lists are known: it sums
// the rate on the committed states and sends every bin to the shape's state bank.
module re_lane_bin
  import re_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              b_slice,

  input  logic [5:0][7:0]   ref_cost0,
  input  logic [5:0][7:0]   ref_cost1,
  input  logic [3:0][7:0]   sub_cost0,
  input  logic [3:0][7:0]   sub_cost1,
  input  logic [1:0]        ref_inc,
  input  logic [1:0]        nref,
  input  logic [1:0]        sub_type,
  input  logic              lst,
  output logic [3:0][9:0]   ref_rate,
  output logic [10:0]       sub_rate,

  input  logic              mt_clear,
  input  logic [3:0]        mt_req,
  input  logic [1:0]        mb_inc,
  input  logic              list_16x16,
  input  logic [1:0]        part_lists,
  input  logic [1:0]        part_lists_8x16,
  input  logic [5:0][6:0]   committed_mt,
  output logic [3:0][10:0]  mt_rate,
  output logic [3:0]        mt_done,
  output logic              mt_valid,
  output logic [1:0]        mt_bank,
  output logic [2:0]        mt_slot,
  output logic              mt_bin
);

  // ref_idx: unary, bin 0 on 54 + inc, bin 1 on 58, later bins on 59
  logic [7:0] first0;
  logic [7:0] first1;

  assign first0 = ref_cost0[ref_inc];
  assign first1 = ref_cost1[ref_inc];

  // Both rates are registered; the cost unit takes them while the same beat is in the engines
  always_ff @(posedge clk) begin
    if (nref == 2'd0) begin
      ref_rate <= '0;
    end else begin
      ref_rate[0] <= {2'd0, first0};
      ref_rate[1] <= {2'd0, first1} + {2'd0, ref_cost0[4]};
      ref_rate[2] <= {2'd0, first1} + {2'd0, ref_cost1[4]} + {2'd0, ref_cost0[5]};
      ref_rate[3] <= {2'd0, first1} + {2'd0, ref_cost1[4]} + {2'd0, ref_cost1[5]} + {2'd0, ref_cost0[5]};
    end
  end

  // sub_mb_type
  bins_t      sub_bins;
  logic [1:0] sub_ctx [6];

  logic [5:0] sub_bits;

  assign sub_bins = b_slice ? b_sub_bins(sub_type, lst) : p_sub_bins(sub_type);
  assign sub_bits = sub_bins.bits;

  logic [5:0][7:0] sub_cost;

  // Each bin's cost is registered; the sum follows the register
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (!b_slice) begin
        sub_ctx[i] = 2'(i);
      end else if (i < 2) begin
        sub_ctx[i] = 2'(i);
      end else if (i == 2) begin
        sub_ctx[i] = sub_bits[1] ? 2'd2 : 2'd3;
      end else begin
        sub_ctx[i] = 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (3'(i) < sub_bins.len) begin
        sub_cost[i] <= sub_bits[i] ? sub_cost1[sub_ctx[i]] : sub_cost0[sub_ctx[i]];
      end else begin
        sub_cost[i] <= 8'd0;
      end
    end
  end

  always_comb begin
    sub_rate = '0;
    for (int i = 0; i < 6; i++) begin
      sub_rate = sub_rate + {3'd0, sub_cost[i]};
    end
  end

  // mb_type jobs
  logic [3:0]  pending;
  logic        busy;
  logic [1:0]  shape;
  logic [2:0]  index;
  logic [10:0] sum;
  bins_t       mt_bins;
  logic [1:0]  lists;
  logic [2:0]  slot;
  logic        bin;
  logic [1:0]  next_shape;
  logic [7:0]  bin_cost;
  logic        cost_valid;
  logic        cost_first;
  logic        cost_last;
  logic [1:0]  cost_shape;

  assign lists = (shape == 2'd1) ? part_lists : ((shape == 2'd2) ? part_lists_8x16 : {1'b0, list_16x16});
  logic [5:0]  mt_bits;

  assign mt_bins = b_slice ? b_mb_type_bins(shape, lists) : p_mb_type_bins(shape);
  assign mt_bits = mt_bins.bits;
  assign bin = mt_bits[index];

  always_comb begin
    if (!b_slice) begin
      case (index)
        3'd0: slot = 3'd0;
        3'd1: slot = 3'd1;
        default: slot = mt_bits[1] ? 3'd3 : 3'd2;
      endcase
    end else begin
      case (index)
        3'd0: slot = {1'b0, mb_inc};
        3'd1: slot = 3'd3;
        3'd2: slot = mt_bits[1] ? 3'd4 : 3'd5;
        default: slot = 3'd5;
      endcase
    end
  end

  always_comb begin
    next_shape = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (pending[s]) begin
        next_shape = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      busy <= 1'b0;
      mt_done <= 4'd0;
      shape <= 2'd0;
      index <= 3'd0;
    end else if (mt_clear) begin
      pending <= 4'd0;
      busy <= 1'b0;
      mt_done <= 4'd0;
    end else begin
      pending <= pending | mt_req;
      if (cost_valid && cost_last) begin
        mt_done[cost_shape] <= 1'b1;
      end
      if (!busy) begin
        if (pending != 4'd0) begin
          busy <= 1'b1;
          shape <= next_shape;
          index <= 3'd0;
          pending[next_shape] <= 1'b0;
        end
      end else begin
        index <= index + 3'd1;
        if (index == mt_bins.len - 3'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The cost of each bin is registered before it joins the sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= busy && !mt_clear;
    end
  end

  always_ff @(posedge clk) begin
    bin_cost <= cost_of(committed_mt[slot], bin);
    cost_first <= (index == 3'd0);
    cost_last <= (index == mt_bins.len - 3'd1);
    cost_shape <= shape;
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      sum <= (cost_first ? 11'd0 : sum) + {3'd0, bin_cost};
      if (cost_last) begin
        mt_rate[cost_shape] <= (cost_first ? 11'd0 : sum) + {3'd0, bin_cost};
      end
    end
  end

  assign mt_valid = busy;
  assign mt_bank = shape;
  assign mt_slot = slot;
  assign mt_bin = bin;

endmodule
