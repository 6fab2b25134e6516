// Thermal sensor interface: clock gate, enable, code capture and the crossing of each code to hclk.
// The sens_clk side captures a code at the edge after code_valid and offers it to hclk by a
// four-phase request whose data stay fixed until the acknowledgement returns. A code that arrives
// during a handshake waits in the capture register, and a newer one replaces it.
module re_tsens_if (
  input  logic        sens_clk,
  input  logic        sens_rst_n,
  input  logic        scan_en,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        enable_in,
  output logic        sens_gclk,
  output logic        sens_enable,
  input  logic [11:0] sens_code,
  input  logic        sens_code_valid,
  input  logic        sens_alarm,
  output logic        code_event,
  output logic [11:0] code_value,
  output logic        alarm_sync
);

  logic        enable_sync;
  logic        enable_q;
  logic [11:0] capture_q;
  logic        pending;
  logic [11:0] held;
  logic        req;
  logic        ack_sync;
  logic        start;
  logic        req_sync;
  logic        ack;
  logic        armed;

  // Sensor clock
  // scan_en closes the gate, so shift mode never clocks the macro.
  re_clk_gate u_gate (
    .clk    (sens_clk),
    .enable (!scan_en),
    .scan_en(1'b0),
    .gclk   (sens_gclk)
  );

  // Enable
  re_sync2 #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(sens_clk),
    .d  (enable_in),
    .q  (enable_sync)
  );

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_sync;
    end
  end

  assign sens_enable = enable_q && !scan_en;

  // Capture
  // The macro drives code and code_valid 5 ns after an edge, so the next
  // edge takes them.
  always_ff @(posedge sens_clk) begin
    if (sens_code_valid) begin
      capture_q <= sens_code;
    end
  end

  // Request side
  assign start = pending && !req && !ack_sync;

  always_ff @(posedge sens_clk) begin
    if (!sens_rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      if (sens_code_valid) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  always_ff @(posedge sens_clk) begin
    if (start) begin
      held <= capture_q;
    end
  end

  re_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(sens_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  // Acknowledge side
  // After ahb_hresetn a request that is already high is acknowledged but
  // not reported, because its code may have been reported before the reset.
  re_sync2 #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(hclk),
    .d  (req),
    .q  (req_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      ack <= req_sync;
      if (!req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  assign code_event = req_sync && !ack && armed;
  assign code_value = held;

  // Alarm for the status register
  re_sync2 #(
    .WIDTH(1)
  ) u_alarm_sync (
    .clk(hclk),
    .d  (sens_alarm),
    .q  (alarm_sync)
  );

endmodule
