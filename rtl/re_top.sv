// Aktobe-RE subsystem top: four lanes, candidate intake and staging, λ table, merge,
// final-decision path, AHB-Lite registers and the thermal sensor.
module re_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [255:0] cand_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  input  logic         fin_valid,
  input  logic [47:0]  fin_data,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         sens_clk,
  input  logic         sens_rst_n,
  output logic         temp_alarm,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              rst_sync_n;
  logic              sens_rst_sync_n;
  logic              lane_rst_n;
  logic              stop_req;
  logic              stop_ack;
  logic              held;
  logic [5:0]        lookup_qp;
  logic [15:0]       lookup_value;
  logic [3:0]        wr_en;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][63:0]  wr_data;
  logic [3:0]        fill_done;
  logic [3:0]        swap;
  logic [3:0]        stg_valid;
  logic [3:0]        stg_release;
  logic [3:0]        stg_rd_en;
  logic [3:0][7:0]   stg_rd_addr;
  logic [3:0][63:0]  stg_rd_data;
  logic [3:0]        ldec_valid;
  logic [3:0][112:0] ldec_data;
  logic [3:0]        ldec_credit;
  logic [3:0]        lfin_valid;
  logic [3:0][15:0]  lfin_data;
  logic [3:0]        lfin_drop;
  logic [3:0]        lmb_done;
  logic [3:0]        lbusy;
  logic [3:0][3:0]   lane_scan_out;
  logic [3:0]        fin_drop_q;
  logic [3:0]        mb_done_q;
  logic [3:0]        busy_q;
  logic [2:0]        drop_events;
  logic [3:0]        mb_add_valid;
  logic [3:0][7:0]   mb_add_count;
  logic              drop_add_valid;
  logic [7:0]        drop_add_count;
  logic              lambda_wr_en;
  logic [5:0]        lambda_index;
  logic [15:0]       lambda_wr_data;
  logic [15:0]       lambda_rd_data;
  logic              tsens_enable;
  logic              tsens_event;
  logic [11:0]       tsens_value;
  logic              tsens_alarm_sync;
  logic              sens_gclk;
  logic              sens_enable;
  logic [11:0]       sens_code;
  logic              sens_code_valid;
  logic              sens_alarm;

  // Resets
  re_sync_reset u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(rst_sync_n)
  );

  re_sync_reset u_sens_rst_sync (
    .clk      (sens_clk),
    .rst_n_in (sens_rst_n),
    .rst_n_out(sens_rst_sync_n)
  );

  // Lane reset, one flop stage on the way to the lane pins
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_sync_n;
  end

  // Candidate intake and staging
  re_top_intake u_intake (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .stop_req    (stop_req),
    .stop_ack    (stop_ack),
    .held        (held),
    .lookup_qp   (lookup_qp),
    .lookup_value(lookup_value),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fill_done   (fill_done),
    .swap        (swap)
  );

  re_stage u_stage0 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .wr_en      (wr_en[0]),
    .wr_addr    (wr_addr[0]),
    .wr_data    (wr_data[0]),
    .fill_done  (fill_done[0]),
    .swap       (swap[0]),
    .stg_valid  (stg_valid[0]),
    .stg_release(stg_release[0]),
    .stg_rd_en  (stg_rd_en[0]),
    .stg_rd_addr(stg_rd_addr[0]),
    .stg_rd_data(stg_rd_data[0])
  );

  re_stage u_stage1 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .wr_en      (wr_en[1]),
    .wr_addr    (wr_addr[1]),
    .wr_data    (wr_data[1]),
    .fill_done  (fill_done[1]),
    .swap       (swap[1]),
    .stg_valid  (stg_valid[1]),
    .stg_release(stg_release[1]),
    .stg_rd_en  (stg_rd_en[1]),
    .stg_rd_addr(stg_rd_addr[1]),
    .stg_rd_data(stg_rd_data[1])
  );

  re_stage u_stage2 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .wr_en      (wr_en[2]),
    .wr_addr    (wr_addr[2]),
    .wr_data    (wr_data[2]),
    .fill_done  (fill_done[2]),
    .swap       (swap[2]),
    .stg_valid  (stg_valid[2]),
    .stg_release(stg_release[2]),
    .stg_rd_en  (stg_rd_en[2]),
    .stg_rd_addr(stg_rd_addr[2]),
    .stg_rd_data(stg_rd_data[2])
  );

  re_stage u_stage3 (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .wr_en      (wr_en[3]),
    .wr_addr    (wr_addr[3]),
    .wr_data    (wr_data[3]),
    .fill_done  (fill_done[3]),
    .swap       (swap[3]),
    .stg_valid  (stg_valid[3]),
    .stg_release(stg_release[3]),
    .stg_rd_en  (stg_rd_en[3]),
    .stg_rd_addr(stg_rd_addr[3]),
    .stg_rd_data(stg_rd_data[3])
  );

  re_lambda u_lambda (
    .hclk        (hclk),
    .scan_en     (scan_en),
    .wr_en       (lambda_wr_en),
    .wr_index    (lambda_index),
    .wr_data     (lambda_wr_data),
    .ahb_index   (lambda_index),
    .ahb_value   (lambda_rd_data),
    .lookup_qp   (lookup_qp),
    .lookup_value(lookup_value)
  );

  // Lanes
  re_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (lane_scan_out[0]),
    .stg_valid  (stg_valid[0]),
    .stg_release(stg_release[0]),
    .stg_rd_en  (stg_rd_en[0]),
    .stg_rd_addr(stg_rd_addr[0]),
    .stg_rd_data(stg_rd_data[0]),
    .ldec_valid (ldec_valid[0]),
    .ldec_data  (ldec_data[0]),
    .ldec_credit(ldec_credit[0]),
    .lfin_valid (lfin_valid[0]),
    .lfin_data  (lfin_data[0]),
    .lfin_drop  (lfin_drop[0]),
    .lmb_done   (lmb_done[0]),
    .lbusy      (lbusy[0])
  );

  re_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (lane_scan_out[1]),
    .stg_valid  (stg_valid[1]),
    .stg_release(stg_release[1]),
    .stg_rd_en  (stg_rd_en[1]),
    .stg_rd_addr(stg_rd_addr[1]),
    .stg_rd_data(stg_rd_data[1]),
    .ldec_valid (ldec_valid[1]),
    .ldec_data  (ldec_data[1]),
    .ldec_credit(ldec_credit[1]),
    .lfin_valid (lfin_valid[1]),
    .lfin_data  (lfin_data[1]),
    .lfin_drop  (lfin_drop[1]),
    .lmb_done   (lmb_done[1]),
    .lbusy      (lbusy[1])
  );

  re_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (lane_scan_out[2]),
    .stg_valid  (stg_valid[2]),
    .stg_release(stg_release[2]),
    .stg_rd_en  (stg_rd_en[2]),
    .stg_rd_addr(stg_rd_addr[2]),
    .stg_rd_data(stg_rd_data[2]),
    .ldec_valid (ldec_valid[2]),
    .ldec_data  (ldec_data[2]),
    .ldec_credit(ldec_credit[2]),
    .lfin_valid (lfin_valid[2]),
    .lfin_data  (lfin_data[2]),
    .lfin_drop  (lfin_drop[2]),
    .lmb_done   (lmb_done[2]),
    .lbusy      (lbusy[2])
  );

  re_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (lane_scan_out[3]),
    .stg_valid  (stg_valid[3]),
    .stg_release(stg_release[3]),
    .stg_rd_en  (stg_rd_en[3]),
    .stg_rd_addr(stg_rd_addr[3]),
    .stg_rd_data(stg_rd_data[3]),
    .ldec_valid (ldec_valid[3]),
    .ldec_data  (ldec_data[3]),
    .ldec_credit(ldec_credit[3]),
    .lfin_valid (lfin_valid[3]),
    .lfin_data  (lfin_data[3]),
    .lfin_drop  (lfin_drop[3]),
    .lmb_done   (lmb_done[3]),
    .lbusy      (lbusy[3])
  );

  // Lane status input flops
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fin_drop_q <= '0;
      mb_done_q <= '0;
      busy_q <= '0;
    end else begin
      fin_drop_q <= lfin_drop;
      mb_done_q <= lmb_done;
      busy_q <= lbusy;
    end
  end

  // Decisions and final decisions
  re_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .ldec_valid (ldec_valid),
    .ldec_data  (ldec_data),
    .ldec_credit(ldec_credit),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data)
  );

  re_fin u_fin (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .fin_valid (fin_valid),
    .fin_data  (fin_data),
    .lfin_valid(lfin_valid),
    .lfin_data (lfin_data)
  );

  // Event counts to hclk
  assign drop_events = 3'(fin_drop_q[0]) + 3'(fin_drop_q[1]) + 3'(fin_drop_q[2]) + 3'(fin_drop_q[3]);

  re_event_sync #(
    .WIDTH(8)
  ) u_drop_events (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .events   (drop_events),
    .hclk     (hclk),
    .hresetn  (ahb_hresetn),
    .add_valid(drop_add_valid),
    .add_count(drop_add_count)
  );

  for (genvar k = 0; k < 4; k++) begin : gen_mb_events
    re_event_sync #(
      .WIDTH(8)
    ) u_mb_events (
      .clk      (clk),
      .rst_n    (rst_sync_n),
      .events   (3'(mb_done_q[k])),
      .hclk     (hclk),
      .hresetn  (ahb_hresetn),
      .add_valid(mb_add_valid[k]),
      .add_count(mb_add_count[k])
    );
  end

  // Registers
  re_ahb_regs u_regs (
    .hclk          (hclk),
    .hresetn       (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .stop_req      (stop_req),
    .stop_ack      (stop_ack),
    .held          (held),
    .lane_busy     (busy_q),
    .mb_add_valid  (mb_add_valid),
    .mb_add_count  (mb_add_count),
    .drop_add_valid(drop_add_valid),
    .drop_add_count(drop_add_count),
    .tsens_enable  (tsens_enable),
    .tsens_event   (tsens_event),
    .tsens_value   (tsens_value),
    .tsens_alarm   (tsens_alarm_sync),
    .lambda_wr_en  (lambda_wr_en),
    .lambda_index  (lambda_index),
    .lambda_wr_data(lambda_wr_data),
    .lambda_rd_data(lambda_rd_data)
  );

  // Thermal sensor
  re_tsens_if u_tsens_if (
    .sens_clk       (sens_clk),
    .sens_rst_n     (sens_rst_sync_n),
    .scan_en        (scan_en),
    .hclk           (hclk),
    .hresetn        (ahb_hresetn),
    .enable_in      (tsens_enable),
    .sens_gclk      (sens_gclk),
    .sens_enable    (sens_enable),
    .sens_code      (sens_code),
    .sens_code_valid(sens_code_valid),
    .sens_alarm     (sens_alarm),
    .code_event     (tsens_event),
    .code_value     (tsens_value),
    .alarm_sync     (tsens_alarm_sync)
  );

  thermal_sensor u_tsens (
    .ref_clk   (sens_gclk),
    .enable    (sens_enable),
    .code      (sens_code),
    .code_valid(sens_code_valid),
    .alarm     (sens_alarm)
  );

  assign temp_alarm = sens_alarm;

  // Scan
  // The lanes' chains pass straight through. The top's own chains 16 to 19
  // are stitched in the flow, so their outputs are tied low here.
  assign scan_out = {4'd0, lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
