// Behavioural model of the thermal sensor macro, for simulation only. An estimate resting on the
// stated figures: a code every eight enabled ref_clk cycles, driven 5 ns after the edge.
module thermal_sensor (
  input  logic        ref_clk,
  input  logic        enable,
  output logic [11:0] code,
  output logic        code_valid,
  output logic        alarm
);

  localparam logic [11:0] FIRST_CODE = 12'h400;
  localparam logic [11:0] CODE_STEP = 12'h013;
  localparam logic [11:0] ALARM_CODE = 12'hC00;

  logic        running;
  logic [2:0]  phase;
  logic [11:0] next_code;
  logic [11:0] code_reg;
  logic        valid_reg;

  // Power-up state
  initial begin
    running = 1'b0;
    phase = 3'd0;
    next_code = FIRST_CODE;
    code_reg = 12'h000;
    valid_reg = 1'b0;
  end

  // Conversion sequencer
  // A conversion ends every eighth edge at which enable is sampled high; a
  // low enable cuts the conversion and restarts the code sequence.
  always @(posedge ref_clk) begin
    valid_reg <= 1'b0;
    if (enable === 1'b1) begin
      if (!running) begin
        running <= 1'b1;
        phase <= 3'd1;
        next_code <= FIRST_CODE;
      end else begin
        phase <= phase + 3'd1;
        if (phase == 3'd0) begin
          code_reg <= next_code;
          valid_reg <= 1'b1;
          next_code <= next_code + CODE_STEP;
        end
      end
    end else begin
      running <= 1'b0;
      phase <= 3'd0;
    end
  end

  // Clock-to-output of 5 ns
  assign #5ns code = code_reg;
  assign #5ns code_valid = valid_reg;
  assign #5ns alarm = (code_reg >= ALARM_CODE);

endmodule
