// λ table by slice QP: written on hclk, read by the AHB block and by the intake
module re_lambda (
  input  logic        hclk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_index,
  input  logic [15:0] wr_data,
  input  logic [5:0]  ahb_index,
  output logic [15:0] ahb_value,
  input  logic [5:0]  lookup_qp,
  output logic [15:0] lookup_value
);

  localparam int ENTRIES = 52;

  logic [15:0] entries [ENTRIES];
  logic [5:0]  lookup_index;

  // Entries
  // Each entry sits behind its own clock gate and has no reset. The intake
  // reads the table only while it is open, and writes need STATUS.STOPPED,
  // so the clk-side lookup never sees an entry change.
  for (genvar q = 0; q < ENTRIES; q++) begin : gen_entry
    logic        gclk;
    logic [15:0] value;

    re_clk_gate u_gate (
      .clk    (hclk),
      .enable (wr_en && (wr_index == 6'(q))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      value <= wr_data;
    end

    assign entries[q] = value;
  end

  // AHB read port
  assign ahb_value = (ahb_index < 6'(ENTRIES)) ? entries[ahb_index] : 16'h0000;

  // Intake lookup, QP above 51 takes entry 51
  assign lookup_index = (lookup_qp < 6'(ENTRIES)) ? lookup_qp : 6'(ENTRIES - 1);
  assign lookup_value = entries[lookup_index];

endmodule
