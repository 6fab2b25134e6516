// AHB-Lite register slave on hclk.
// Transfers are sampled in the address phase and served in the data phase with no wait state.
// An access of the wrong size or alignment, or a λ write without STATUS.STOPPED, takes the
// two-cycle ERROR response. The stop request to the clk domain is a four-phase handshake: it
// rises when RUN is clear and the previous acknowledgement has fallen, and STOPPED is set while
// both it and the synchronised acknowledgement are high.
module re_ahb_regs (
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,
  output logic            stop_req,
  input  logic            stop_ack,
  input  logic            held,
  input  logic [3:0]      lane_busy,
  input  logic [3:0]      mb_add_valid,
  input  logic [3:0][7:0] mb_add_count,
  input  logic            drop_add_valid,
  input  logic [7:0]      drop_add_count,
  output logic            tsens_enable,
  input  logic            tsens_event,
  input  logic [11:0]     tsens_value,
  input  logic            tsens_alarm,
  output logic            lambda_wr_en,
  output logic [5:0]      lambda_index,
  output logic [15:0]     lambda_wr_data,
  input  logic [15:0]     lambda_rd_data
);

  localparam logic [9:0] CTRL_ADDR = 10'h000;
  localparam logic [9:0] STATUS_ADDR = 10'h001;
  localparam logic [9:0] FIN_DROPS_ADDR = 10'h002;
  localparam logic [9:0] TSENS_CTRL_ADDR = 10'h008;
  localparam logic [9:0] TSENS_CODE_ADDR = 10'h009;

  logic             data_phase;
  logic             data_write;
  logic             data_bad;
  logic [9:0]       data_addr;
  logic             error_second;
  logic             is_lambda;
  logic             is_mb_count;
  logic             first_error;
  logic             write_ok;
  logic             read_ok;
  logic             run;
  logic             ack_sync;
  logic             stopped;
  logic             run_next;
  logic [3:0]       busy_sync;
  logic             held_sync;
  logic [31:0]      fin_drops;
  logic [31:0]      mb_count [4];
  logic [11:0]      tsens_code;
  logic             tsens_new;
  logic [31:0]      mb_count_value;
  logic [31:0]      read_value;

  // Address phase
  // A transfer is sampled only while hready is high. The first cycle of an
  // ERROR drives hready low, so no new transfer starts in it.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= ahb_hsel && ahb_htrans[1] && ahb_hready;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_write <= ahb_hwrite;
      data_bad <= (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
      data_addr <= ahb_haddr[11:2];
    end
  end

  // Data phase decode
  assign is_lambda = (data_addr[9:6] == 4'h1) && (data_addr[5:0] < 6'd52);
  assign is_mb_count = (data_addr[9:2] == 8'h01);
  assign lambda_index = data_addr[5:0];

  assign first_error = data_phase && (data_bad || (data_write && is_lambda && !stopped));
  assign write_ok = data_phase && data_write && !first_error;
  assign read_ok = data_phase && !data_write && !first_error;

  // Response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= first_error;
    end
  end

  assign ahb_hreadyout = !first_error;
  assign ahb_hresp = first_error || error_second;

  // Run and stop handshake
  assign run_next = (write_ok && (data_addr == CTRL_ADDR)) ? ahb_hwdata[0] : run;
  assign stopped = stop_req && ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      run <= 1'b0;
      stop_req <= 1'b1;
    end else begin
      run <= run_next;
      stop_req <= !run_next && (stop_req || !ack_sync);
    end
  end

  re_sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(hclk),
    .d  (stop_ack),
    .q  (ack_sync)
  );

  // Status levels
  re_sync2 #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(hclk),
    .d  ({lane_busy, held}),
    .q  ({busy_sync, held_sync})
  );

  // Event counters
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fin_drops <= 32'd0;
    end else if (drop_add_valid) begin
      fin_drops <= fin_drops + 32'(drop_add_count);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_mb_count
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        mb_count[k] <= 32'd0;
      end else if (mb_add_valid[k]) begin
        mb_count[k] <= mb_count[k] + 32'(mb_add_count[k]);
      end
    end
  end

  // Sensor control and code
  // A new code wins over the read that would clear NEW in the same cycle.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      tsens_enable <= 1'b0;
      tsens_code <= 12'd0;
      tsens_new <= 1'b0;
    end else begin
      if (write_ok && (data_addr == TSENS_CTRL_ADDR)) begin
        tsens_enable <= ahb_hwdata[0];
      end
      if (tsens_event) begin
        tsens_code <= tsens_value;
        tsens_new <= 1'b1;
      end else if (read_ok && (data_addr == TSENS_CODE_ADDR)) begin
        tsens_new <= 1'b0;
      end
    end
  end

  // λ writes
  assign lambda_wr_en = write_ok && is_lambda;
  assign lambda_wr_data = ahb_hwdata[15:0];

  // Read data
  assign mb_count_value = mb_count[data_addr[1:0]];

  always_comb begin
    read_value = 32'd0;
    if (is_lambda) begin
      read_value = {16'd0, lambda_rd_data};
    end else if (is_mb_count) begin
      read_value = mb_count_value;
    end else begin
      case (data_addr)
        CTRL_ADDR: read_value = {31'd0, run};
        STATUS_ADDR: read_value = {24'd0, busy_sync, 2'd0, held_sync, stopped};
        FIN_DROPS_ADDR: read_value = fin_drops;
        TSENS_CTRL_ADDR: read_value = {31'd0, tsens_enable};
        TSENS_CODE_ADDR: read_value = {7'd0, tsens_alarm, 7'd0, tsens_new, 4'd0, tsens_code};
        default: read_value = 32'd0;
      endcase
    end
  end

  assign ahb_hrdata = read_ok ? read_value : 32'd0;

endmodule
