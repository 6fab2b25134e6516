// Decision beats of the lane: one per shape in shape order, each as soon as its result is ready.
// The first beat of an MB needs a credit; the last one also waits until every bank is final.
module re_lane_out
  import re_lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mb_clear,
  input  header_t          hdr,
  input  logic [3:0]       tag,

  input  logic [3:0]       shape_ready,
  input  logic [3:0][31:0] shape_j,
  input  logic [3:0][19:0] shape_r,
  input  logic [3:0][19:0] shape_d,
  input  logic [3:0][11:0] choices,
  input  logic [7:0]       sub_types,
  input  logic             final_ok,

  input  logic             ldec_credit,
  output logic             ldec_valid,
  output logic [112:0]     ldec_data,
  output logic             sent_last
);

  logic       credit;
  logic       credit_q;
  logic [2:0] next_shape;
  logic       send;
  logic [1:0] shape;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= ldec_credit;
    end
  end

  assign shape = next_shape[1:0];
  assign send = !next_shape[2] && shape_ready[shape] && ((shape != 2'd0) || credit) &&
                ((shape != 2'd3) || final_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
      next_shape <= 3'd4;
      ldec_valid <= 1'b0;
      ldec_data <= '0;
      sent_last <= 1'b0;
    end else begin
      ldec_valid <= send;
      sent_last <= send && (shape == 2'd3);
      if (mb_clear) begin
        next_shape <= 3'd0;
      end else if (send) begin
        next_shape <= next_shape + 3'd1;
      end
      if (credit_q) begin
        credit <= 1'b1;
      end else if (send && (shape == 2'd0)) begin
        credit <= 1'b0;
      end
      if (send) begin
        ldec_data <= {shape, tag, hdr.mb_y, hdr.mb_x, hdr.b_slice,
                      (shape == 2'd3) ? sub_types : 8'd0, choices[shape],
                      shape_d[shape], shape_r[shape], shape_j[shape]};
      end
    end
  end

endmodule
