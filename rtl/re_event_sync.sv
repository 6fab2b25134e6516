// Event count carried from clk to hclk by a four-phase handshake
module re_event_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       events,
  input  logic             hclk,
  input  logic             hresetn,
  output logic             add_valid,
  output logic [WIDTH-1:0] add_count
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] held;
  logic             req;
  logic             ack_sync;
  logic             start;
  logic             req_sync;
  logic             ack;

  // clk side
  // Events gather in pending. A handshake takes the whole count into held,
  // which stays unchanged until the acknowledgement has risen.
  assign start = !req && !ack_sync && (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      req <= 1'b0;
    end else begin
      if (start) begin
        pending <= WIDTH'(events);
        req <= 1'b1;
      end else begin
        pending <= pending + WIDTH'(events);
        if (req && ack_sync) begin
          req <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= pending;
    end
  end

  re_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .d  (ack),
    .q  (ack_sync)
  );

  // hclk side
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
    end else begin
      ack <= req_sync;
    end
  end

  assign add_valid = req_sync && !ack;
  assign add_count = held;

endmodule
