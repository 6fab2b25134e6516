// Final-decision path to the lanes: south input flop, then one repeater flop per lane
module re_fin (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             fin_valid,
  input  logic [47:0]      fin_data,
  output logic [3:0]       lfin_valid,
  output logic [3:0][15:0] lfin_data
);

  logic        in_valid;
  logic [17:0] in_data;

  // South input flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fin_data[17:0];
  end

  // Repeater flops, one set placed near each lane
  // Each lane's data flops load only for that lane, which also keeps
  // synthesis from merging the four copies.
  for (genvar k = 0; k < 4; k++) begin : gen_lane
    logic        hit;
    logic        gclk;
    logic [15:0] data;

    assign hit = in_valid && (in_data[1:0] == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lfin_valid[k] <= 1'b0;
      end else begin
        lfin_valid[k] <= hit;
      end
    end

    re_clk_gate u_gate (
      .clk    (clk),
      .enable (hit),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= in_data[17:2];
    end

    assign lfin_data[k] = data;
  end

endmodule
