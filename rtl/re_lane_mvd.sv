// Rate of one mvd component: UEG3 prefix bins on their contexts, Exp-Golomb suffix and sign as bypass
// bins. The rate appears two cycles after the operands.
module re_lane_mvd (
  input  logic             clk,
  input  logic             comp,
  input  logic [13:0]      abs_mvd,
  input  logic [1:0]       inc0,
  input  logic [13:0][7:0] cost0,
  input  logic [13:0][7:0] cost1,
  output logic [11:0]      rate
);

  logic [6:0][7:0] c0;
  logic [6:0][7:0] c1;
  logic            nonzero;
  logic            ge9;
  logic            ge4;
  logic [2:0]      ones6;
  logic [7:0]      t0;
  logic [7:0]      t1;
  logic [7:0]      t2;
  logic [7:0]      t3;
  logic [7:0]      t6_one;
  logic [8:0]      t6_two;
  logic [9:0]      t6_four;
  logic [7:0]      t6_zero;
  logic [13:0]     minus1;
  logic [3:0]      top_bit;
  logic [4:0]      bypass_bins;
  logic [8:0]      sum_a;
  logic [8:0]      sum_b;
  logic [7:0]      run_one;
  logic [8:0]      run_two;
  logic [9:0]      run_four;
  logic [7:0]      run_zero;
  logic [9:0]      sum_d;

  // Contexts of the component
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      c0[i] = comp ? cost0[7 + i] : cost0[i];
      c1[i] = comp ? cost1[7 + i] : cost1[i];
    end
  end

  assign nonzero = (abs_mvd != 14'd0);
  assign ge9 = (abs_mvd >= 14'd9);
  assign ge4 = (abs_mvd >= 14'd4);
  assign ones6 = ge9 ? 3'd5 : (ge4 ? 3'(abs_mvd[3:0] - 4'd4) : 3'd0);

  // Prefix bins 0 to 3
  assign t0 = nonzero ? c1[inc0] : c0[inc0];
  assign t1 = (abs_mvd >= 14'd1) ? ((abs_mvd > 14'd1) ? c1[3] : c0[3]) : 8'd0;
  assign t2 = (abs_mvd >= 14'd2) ? ((abs_mvd > 14'd2) ? c1[4] : c0[4]) : 8'd0;
  assign t3 = (abs_mvd >= 14'd3) ? ((abs_mvd > 14'd3) ? c1[5] : c0[5]) : 8'd0;

  // Prefix bins 4 to 8 share one context: the run of ones times its cost, then a zero below 9
  assign t6_one = ones6[0] ? c1[6] : 8'd0;
  assign t6_two = ones6[1] ? {c1[6], 1'b0} : 9'd0;
  assign t6_four = ones6[2] ? {c1[6], 2'b0} : 10'd0;
  assign t6_zero = (ge4 && !ge9) ? c0[6] : 8'd0;

  // Suffix of 2 * floor(log2(abs - 1)) - 2 bins, then the sign
  assign minus1 = abs_mvd - 14'd1;

  always_comb begin
    top_bit = 4'd3;
    for (int i = 4; i < 14; i++) begin
      if (minus1[i]) begin
        top_bit = 4'(i);
      end
    end
  end

  assign bypass_bins = (ge9 ? {top_bit, 1'b0} - 5'd2 : 5'd0) + {4'd0, nonzero};

  always_ff @(posedge clk) begin
    sum_a <= {1'b0, t0} + {1'b0, t1};
    sum_b <= {1'b0, t2} + {1'b0, t3};
    run_one <= t6_one;
    run_two <= t6_two;
    run_four <= t6_four;
    run_zero <= t6_zero;
    sum_d <= {bypass_bins, 5'd0};
  end

  always_ff @(posedge clk) begin
    rate <= {3'd0, sum_a} + {3'd0, sum_b} + {2'd0, sum_d} + {4'd0, run_one} + {3'd0, run_two} +
            {2'd0, run_four} + {4'd0, run_zero};
  end

endmodule
