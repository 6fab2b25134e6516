// Decision merge: collects each lane's four beats of an MB and sends whole MBs on dec_*.
// A lane's buffer holds one MB. Full buffers are served in round-robin order starting after
// the lane served last, four beats back to back, and the lane gets a credit once its last beat
// has moved to the output register.
module re_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        ldec_valid,
  input  logic [3:0][112:0] ldec_data,
  output logic [3:0]        ldec_credit,
  output logic              dec_valid,
  input  logic              dec_ready,
  output logic [127:0]      dec_data
);

  logic [3:0]        in_valid;
  logic [3:0][112:0] in_data;
  logic [112:0]      beats [4][4];
  logic              out_gclk;
  logic [3:0][2:0]   count;
  logic [3:0]        full;
  logic              sending;
  logic [1:0]        current;
  logic [1:0]        index;
  logic [1:0]        last;
  logic              pick_valid;
  logic [1:0]        pick;
  logic [3:0]        rotated;
  logic [1:0]        offset;
  logic              out_free;
  logic              load;
  logic              done;

  // Lane input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= ldec_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ldec_data;
  end

  // Buffers
  for (genvar k = 0; k < 4; k++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k] <= 3'd0;
      end else if (done && (current == 2'(k))) begin
        count[k] <= 3'd0;
      end else if (in_valid[k]) begin
        count[k] <= count[k] + 3'd1;
      end
    end

    for (genvar b = 0; b < 4; b++) begin : gen_beat
      logic         gclk;
      logic [112:0] slot;

      re_clk_gate u_gate (
        .clk    (clk),
        .enable (in_valid[k] && (count[k][1:0] == 2'(b))),
        .scan_en(scan_en),
        .gclk   (gclk)
      );

      always_ff @(posedge gclk) begin
        slot <= in_data[k];
      end

      assign beats[k][b] = slot;
    end

    assign full[k] = count[k][2];
  end

  // Round-robin choice, starting after the lane served last
  assign rotated = 4'({full, full} >> (3'(last) + 3'd1));
  assign pick_valid = |rotated;
  assign offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
  assign pick = last + 2'd1 + offset;

  // Output register
  assign out_free = !dec_valid || dec_ready;
  assign load = sending && out_free;
  assign done = load && (index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      current <= 2'd0;
      index <= 2'd0;
      last <= 2'd3;
    end else if (!sending) begin
      sending <= pick_valid;
      current <= pick;
      index <= 2'd0;
    end else if (load) begin
      index <= index + 2'd1;
      if (done) begin
        sending <= 1'b0;
        last <= current;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (load) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  re_clk_gate u_out_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    dec_data <= {current, 13'd0, beats[current][index]};
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldec_credit <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ldec_credit[k] <= done && (current == 2'(k));
      end
    end
  end

endmodule
