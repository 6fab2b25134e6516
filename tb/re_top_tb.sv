// Self-checking top-level testbench of re_top
`timescale 1ns / 1ps

module re_top_tb;

  localparam int LANES = 4;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_MBS = 128;
  localparam int LAMBDA_ENTRIES = 52;
  localparam int CYCLES_PER_MB_LIMIT = 450;
  localparam int STEADY_FIRST_MB = 4;
  localparam int MAX_REPORTED_ERRORS = 40;

  // Loop bounds held in variables keep Verilator from unrolling the loops of the runs
  int lane_count = LANES;
  int lambda_count = LAMBDA_ENTRIES;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FIN_DROPS = 12'h008;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h010;
  localparam logic [11:0] ADDR_TSENS_CTRL = 12'h020;
  localparam logic [11:0] ADDR_TSENS_CODE = 12'h024;
  localparam logic [11:0] ADDR_LAMBDA = 12'h100;

  localparam logic [11:0] SENSOR_FIRST_CODE = 12'h400;
  localparam logic [11:0] SENSOR_CODE_STEP = 12'h013;
  localparam logic [11:0] SENSOR_ALARM_CODE = 12'hC00;

  localparam real HCLK_PERIOD_NS = 3.333;
  localparam real HCLK_HIGH_NS = 1.666;
  localparam real SENS_PERIOD_NS = 40.0;

  // Clocks
  real clk_period_ns = 1.111;
  bit clk_parked = 1'b0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic sens_clk = 1'b0;

  initial begin : main_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    #0.137;
    forever begin
      while (clk_parked)
        #100.0;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(clk_period_ns - high_ns);
    end
  end

  initial begin : fabric_clock
    #0.419;
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH_NS);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS - HCLK_HIGH_NS);
    end
  end

  initial begin : sensor_clock
    #7.777;
    forever begin
      sens_clk = 1'b1;
      #(SENS_PERIOD_NS / 2.0);
      sens_clk = 1'b0;
      #(SENS_PERIOD_NS / 2.0);
    end
  end

  int clk_cycle = 0;
  real hclk_rise_ns = 0.0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  always @(posedge hclk) hclk_rise_ns = $realtime;

  // Design under test
  logic         rst_n = 1'b0;
  logic         cand_valid = 1'b0;
  wire          cand_ready;
  logic [255:0] cand_data = '0;
  wire          dec_valid;
  logic         dec_ready = 1'b0;
  wire  [127:0] dec_data;
  logic         fin_valid = 1'b0;
  logic [47:0]  fin_data = '0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         sens_rst_n = 1'b0;
  wire          temp_alarm;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  re_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .fin_valid    (fin_valid),
    .fin_data     (fin_data),
    .hclk         (hclk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .sens_clk     (sens_clk),
    .sens_rst_n   (sens_rst_n),
    .temp_alarm   (temp_alarm),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Verdict
  int error_count = 0;
  bit bench_finished = 1'b0;
  string test_name = "workload";

  function automatic void note(input string message);
    if (!bench_finished)
      $display("%s", message);
  endfunction

  function automatic string pick_text(input bit condition, input string when_set, input string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS)
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, message);
    if (error_count == MAX_REPORTED_ERRORS + 1) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test_name, MAX_REPORTED_ERRORS);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s: %0d errors", test_name, error_count);
    end
    bench_finished = 1'b1;
    $finish;
    forever
      #1000;
  endtask

  // Watchdog
  real watchdog_ns = 100000.0;
  string phase_name = "bring-up";

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog expired in phase '%s' after %0.0f ns", phase_name, watchdog_ns));
    print_progress();
    finish_bench();
  end

  // Pseudo-random numbers
  logic [31:0] stream_seed = 32'h1234_5678;
  logic [31:0] ready_seed = 32'h0bad_cafe;
  logic [31:0] final_seed = 32'h5eed_f00d;
  logic [31:0] bus_seed = 32'h2468_ace1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int stream_roll(input int range);
    stream_seed = next_random(stream_seed);
    return int'({1'b0, stream_seed[30:0]}) % range;
  endfunction

  function automatic int ready_roll(input int range);
    ready_seed = next_random(ready_seed);
    return int'({1'b0, ready_seed[30:0]}) % range;
  endfunction

  function automatic int final_roll(input int range);
    final_seed = next_random(final_seed);
    return int'({1'b0, final_seed[30:0]}) % range;
  endfunction

  function automatic logic [31:0] bus_random();
    bus_seed = next_random(bus_seed);
    return bus_seed;
  endfunction

  // Case files

  logic [255:0] beat_mem [LANES*MAX_BEATS];
  logic [127:0] dec_mem [LANES*MAX_MBS*4];
  logic [47:0]  fin_mem [LANES*MAX_MBS];
  logic [15:0]  lambda_mem [LAMBDA_ENTRIES];
  logic [31:0]  lambda_raw [LAMBDA_ENTRIES];
  logic [31:0]  meta_mem [8];
  string        case_name = "";
  int           case_mbs [LANES];
  int           case_beats [LANES];
  int           mb_first [LANES][MAX_MBS+1];

  // Partition above 40, or list 1 in a P slice, is taken and discarded
  function automatic bit beat_counted(input logic [63:0] header);
    return header[7:2] <= 6'd40 && (!header[8] || header[23]);
  endfunction

  task automatic read_case(input string name);
    string directory;
    string path;
    int index;
    logic [63:0] header;
    logic [63:0] first_header;
    int counted;
    directory = {"tests/cases/", name, "/"};
    case_name = name;

    // Every entry starts as all ones, which no line of a case holds, so a missing or short file shows
    for (int i = 0; i < LANES * MAX_BEATS; i++)
      beat_mem[i] = '1;
    for (int i = 0; i < LANES * MAX_MBS * 4; i++)
      dec_mem[i] = '1;
    for (int i = 0; i < LANES * MAX_MBS; i++)
      fin_mem[i] = '1;
    for (int i = 0; i < 8; i++)
      meta_mem[i] = '1;
    for (int i = 0; i < LAMBDA_ENTRIES; i++)
      lambda_raw[i] = '1;

    // Read
    path = {directory, "meta.hex"};
    $readmemh(path, meta_mem);
    if (meta_mem[7] == '1) begin
      fail($sformatf("case file %s is missing or short", path));
      finish_bench();
    end
    for (int k = 0; k < lane_count; k++) begin
      case_mbs[k] = int'(meta_mem[k]);
      case_beats[k] = int'(meta_mem[4+k]);
      if (case_mbs[k] < 0 || case_mbs[k] > MAX_MBS || case_beats[k] < 0 || case_beats[k] > MAX_BEATS) begin
        fail($sformatf("case %s lane %0d: %0d MBs and %0d beats exceed the bench's arrays", name, k,
                       case_mbs[k], case_beats[k]));
        finish_bench();
      end
      if (case_beats[k] > 0) begin
        path = $sformatf("%slane%0d_beats.hex", directory, k);
        $readmemh(path, beat_mem, k * MAX_BEATS, k * MAX_BEATS + case_beats[k] - 1);
        if (beat_mem[k*MAX_BEATS+case_beats[k]-1] == '1)
          fail($sformatf("case file %s is missing or short", path));
      end
      if (case_mbs[k] > 0) begin
        path = $sformatf("%slane%0d_dec.hex", directory, k);
        $readmemh(path, dec_mem, k * MAX_MBS * 4, k * MAX_MBS * 4 + case_mbs[k] * 4 - 1);
        if (dec_mem[k*MAX_MBS*4+case_mbs[k]*4-1] == '1)
          fail($sformatf("case file %s is missing or short", path));
        path = $sformatf("%slane%0d_fin.hex", directory, k);
        $readmemh(path, fin_mem, k * MAX_MBS, k * MAX_MBS + case_mbs[k] - 1);
        if (fin_mem[k*MAX_MBS+case_mbs[k]-1] == '1)
          fail($sformatf("case file %s is missing or short", path));
      end
    end
    path = {directory, "lambda.hex"};
    $readmemh(path, lambda_raw);
    for (int q = 0; q < lambda_count; q++) begin
      if (lambda_raw[q] > 32'hFFFF) begin
        fail($sformatf("case file %s is missing or short", path));
        break;
      end
      lambda_mem[q] = lambda_raw[q][15:0];
    end
    if (error_count != 0)
      finish_bench();

    // MB boundaries and consistency; a case may hold beats that the intake discards
    for (int k = 0; k < lane_count; k++) begin
      index = 0;
      for (int m = 0; m < case_mbs[k]; m++) begin
        mb_first[k][m] = index;
        first_header = beat_mem[k*MAX_BEATS+index][255:192];
        counted = 0;
        while (counted < (first_header[23] ? 82 : 41) && index < case_beats[k]) begin
          if (beat_counted(beat_mem[k*MAX_BEATS+index][255:192]))
            counted++;
          index++;
        end
        while (index < case_beats[k] && !beat_counted(beat_mem[k*MAX_BEATS+index][255:192]) &&
               beat_mem[k*MAX_BEATS+index][255:192+23] == first_header[63:23] &&
               beat_mem[k*MAX_BEATS+index][192+22:192+9] == first_header[22:9])
          index++;
        for (int b = mb_first[k][m]; b < index && b < case_beats[k]; b++) begin
          header = beat_mem[k*MAX_BEATS+b][255:192];
          if (header[1:0] != 2'(k) || header[22:9] != first_header[22:9] || header[63:23] != first_header[63:23])
            fail($sformatf("case %s lane %0d beat %0d: header %h does not belong to MB %0d (header %h)",
                           name, k, b, header, m, first_header));
        end
        for (int s = 0; s < 4; s++) begin
          if (dec_mem[(k*MAX_MBS+m)*4+s][127:126] != 2'(k) || dec_mem[(k*MAX_MBS+m)*4+s][112:111] != 2'(s))
            fail($sformatf("case %s lane %0d MB %0d: decision line %0d has lane or shape wrong", name, k, m, s));
        end
        if (fin_mem[k*MAX_MBS+m][1:0] != 2'(k) || fin_mem[k*MAX_MBS+m][5:2] != dec_mem[(k*MAX_MBS+m)*4][110:107])
          fail($sformatf("case %s lane %0d MB %0d: final decision %h does not answer tag %0d", name, k, m,
                         fin_mem[k*MAX_MBS+m], dec_mem[(k*MAX_MBS+m)*4][110:107]));
      end
      mb_first[k][case_mbs[k]] = index;
      if (index != case_beats[k])
        fail($sformatf("case %s lane %0d: MB sizes add up to %0d beats, meta.hex says %0d", name, k, index,
                       case_beats[k]));
    end
    if (error_count != 0)
      finish_bench();
    note($sformatf("case %s: MBs %0d %0d %0d %0d, beats %0d %0d %0d %0d", name, case_mbs[0], case_mbs[1], case_mbs[2],
             case_mbs[3], case_beats[0], case_beats[1], case_beats[2], case_beats[3]));
  endtask

  // Main clock side: resets, candidate stream, decisions, final decisions

  typedef enum int {
    SOURCE_OFF,
    SOURCE_INTERLEAVE,
    SOURCE_RANDOM,
    SOURCE_BURST
  } source_mode_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALL
  } ready_mode_t;

  typedef enum int {
    FINAL_PLAN_NORMAL,
    FINAL_PLAN_DROPS,
    FINAL_PLAN_HELD
  } final_plan_t;

  typedef struct {
    int          due;
    logic [47:0] data;
    int          lane;
    bit          legal;
  } final_entry_t;

  // Reset of the main clock
  bit reset_request = 1'b1;
  int reset_age = 0;
  int reset_edge_cycle = 0;
  bit reset_ready_seen = 1'b0;
  bit reset_valid_seen = 1'b0;
  bit expect_closed = 1'b0;
  bit closed_violation_seen = 1'b0;

  // Stream
  source_mode_t source_mode = SOURCE_OFF;
  int  source_sent [LANES];
  int  source_limit [LANES];
  int  source_mb [LANES];
  int  source_next_lane = 0;
  int  source_gap_percent = 0;
  int  source_junk_percent = 0;
  bit  offer_busy = 1'b0;
  int  offer_lane = 0;
  bit  offer_junk = 1'b0;
  logic [255:0] offer_data = '0;
  int  beats_taken = 0;
  int  junk_taken = 0;
  int  stream_cycles = 0;
  int  stream_ready_cycles = 0;

  // Bursts
  int  burst_gap = 16;
  bit  burst_active = 1'b0;
  int  burst_lane = 0;
  int  burst_mb = 0;
  int  burst_end = 0;
  int  burst_idle = 0;
  int  burst_offer_cycle = -1;
  int  burst_takes [$];
  int  bursts_checked = 0;

  // Decisions
  ready_mode_t ready_mode = READY_ALWAYS;
  int  ready_percent = 100;
  bit  decisions_ignored = 1'b1;
  int  dec_received [LANES];
  int  dec_expected [LANES];
  int  first_beat_cycle [LANES][MAX_MBS];
  int  run_lane = -1;
  int  run_left = 0;
  bit  hold_pending = 1'b0;
  logic [127:0] hold_data = '0;
  int  mismatches = 0;
  int  mb_order [$];

  // Final decisions
  final_plan_t final_plan = FINAL_PLAN_NORMAL;
  int  final_delay_min = 32;
  int  final_delay_max = 32;
  final_entry_t final_queue [$];
  bit  final_inject = 1'b0;
  logic [47:0] final_inject_data = '0;
  int  finals_legal [LANES];
  int  final_cycle [LANES][MAX_MBS];
  int  drops_planned = 0;

  function automatic void reset_traffic_state();
    for (int k = 0; k < lane_count; k++) begin
      source_sent[k] = 0;
      source_limit[k] = case_beats[k];
      source_mb[k] = 0;
      dec_received[k] = 0;
      dec_expected[k] = 4 * case_mbs[k];
      finals_legal[k] = 0;
      for (int m = 0; m < MAX_MBS; m++) begin
        first_beat_cycle[k][m] = -1;
        final_cycle[k][m] = -1;
      end
    end
    source_mode = SOURCE_OFF;
    source_next_lane = 0;
    offer_busy = 1'b0;
    burst_active = 1'b0;
    burst_mb = 0;
    burst_lane = 0;
    burst_idle = burst_gap;
    burst_takes.delete();
    run_lane = -1;
    run_left = 0;
    hold_pending = 1'b0;
    final_queue.delete();
    final_inject = 1'b0;
  endfunction

  function automatic void limit_mbs(input int mbs);
    for (int k = 0; k < lane_count; k++) begin
      if (mbs < case_mbs[k]) begin
        source_limit[k] = mb_first[k][mbs];
        dec_expected[k] = 4 * mbs;
      end
    end
  endfunction

  function automatic bit lane_has_beats(input int lane);
    return source_sent[lane] < source_limit[lane];
  endfunction

  function automatic bit lane_mid_mb(input int lane);
    return lane_has_beats(lane) && source_sent[lane] > mb_first[lane][source_mb[lane]];
  endfunction

  // Choose the next beat to offer
  function automatic void choose_offer();
    int lane;
    int start;
    lane = -1;
    case (source_mode)
      SOURCE_INTERLEAVE: begin
        for (int i = 0; i < LANES; i++) begin
          if (lane < 0 && lane_has_beats((source_next_lane + i) % LANES))
            lane = (source_next_lane + i) % LANES;
        end
        if (lane >= 0)
          source_next_lane = (lane + 1) % LANES;
      end
      SOURCE_RANDOM: begin
        if (stream_roll(100) >= source_gap_percent) begin
          start = stream_roll(LANES);
          for (int i = 0; i < LANES; i++) begin
            if (lane < 0 && lane_has_beats((start + i) % LANES))
              lane = (start + i) % LANES;
          end
        end
      end
      SOURCE_BURST: begin
        if (!burst_active) begin
          if (burst_idle > 0) begin
            burst_idle--;
          end else begin
            while (burst_mb < MAX_MBS && !burst_active && beats_taken < source_limit[0] + source_limit[1] +
                   source_limit[2] + source_limit[3]) begin
              if (lane_has_beats(burst_lane) && source_mb[burst_lane] == burst_mb) begin
                burst_active = 1'b1;
                burst_end = mb_first[burst_lane][burst_mb+1];
                burst_takes.delete();
                burst_offer_cycle = clk_cycle + 1;
              end else begin
                burst_lane = (burst_lane + 1) % LANES;
                if (burst_lane == 0)
                  burst_mb++;
              end
            end
          end
        end
        if (burst_active)
          lane = burst_lane;
      end
      default: ;
    endcase
    if (lane < 0)
      return;

    offer_busy = 1'b1;
    offer_lane = lane;
    offer_junk = 1'b0;
    offer_data = beat_mem[lane*MAX_BEATS+source_sent[lane]];

    // Junk beats copy the header of the MB under way, so that they are never its first beat
    if (source_junk_percent > 0 && lane_mid_mb(lane) && stream_roll(100) < source_junk_percent) begin
      offer_junk = 1'b1;
      offer_data = beat_mem[lane*MAX_BEATS+source_sent[lane]-1];
      for (int w = 0; w < 6; w++) begin
        stream_seed = next_random(stream_seed);
        offer_data[32*w+:32] = stream_seed;
      end
      if (!offer_data[215] && stream_roll(2) == 0)
        offer_data[200] = 1'b1;
      else
        offer_data[199:194] = 6'(41 + stream_roll(23));
    end
  endfunction

  function automatic void take_offer(input int edge_cycle);
    int lane;
    lane = offer_lane;
    if (offer_junk) begin
      junk_taken++;
      return;
    end
    source_sent[lane]++;
    beats_taken++;
    while (source_mb[lane] < case_mbs[lane] && source_sent[lane] >= mb_first[lane][source_mb[lane]+1])
      source_mb[lane]++;
    if (source_mode == SOURCE_BURST && burst_active && lane == burst_lane) begin
      burst_takes.push_back(edge_cycle);
      if (source_sent[lane] >= burst_end) begin
        check_burst();
        burst_active = 1'b0;
        burst_idle = burst_gap;
        burst_lane = (burst_lane + 1) % LANES;
        if (burst_lane == 0)
          burst_mb++;
      end
    end
  endfunction

  // A single-lane burst after an idle gap takes three beats back to back and then one in three on average
  function automatic void check_burst();
    int count;
    real pace;
    string where;
    count = burst_takes.size();
    bursts_checked++;
    where = $sformatf("burst to lane %0d MB %0d", burst_lane, burst_mb);
    if ($test$plusargs("trace_bursts"))
      foreach (burst_takes[i])
        note($sformatf("  beat %0d taken %0d cycles after the first offer", i, burst_takes[i] - burst_offer_cycle));
    if (count < 6)
      return;
    if (burst_takes[0] != burst_offer_cycle)
      fail($sformatf("%s: first beat waited %0d cycles on an idle intake", where, burst_takes[0] - burst_offer_cycle));
    if (burst_takes[2] - burst_takes[0] != 2)
      fail($sformatf("%s: first three beats took %0d cycles, three back to back expected", where,
                     burst_takes[2] - burst_takes[0] + 1));
    for (int i = 3; i < count; i++) begin
      if (burst_takes[i] - burst_takes[i-3] < 6)
        fail($sformatf("%s: beats %0d to %0d taken in %0d cycles, faster than one beat in three", where, i - 3, i,
                       burst_takes[i] - burst_takes[i-3] + 1));
      if (burst_takes[i] - burst_takes[i-1] > 8)
        fail($sformatf("%s: beat %0d waited %0d cycles, one beat in three expected", where, i,
                       burst_takes[i] - burst_takes[i-1]));
    end
    pace = real'(burst_takes[count-1] - burst_takes[2]) / real'(count - 3);
    if (pace < 2.8 || pace > 3.4)
      fail($sformatf("%s: %0.2f cycles per beat after the first three, one beat in three expected", where, pace));
    note($sformatf("%s: %0d beats in %0d cycles", where, count, burst_takes[count-1] - burst_takes[0] + 1));
  endfunction

  // Decision beats
  function automatic string shape_name(input logic [1:0] shape);
    case (shape)
      2'd0: return "16x16";
      2'd1: return "16x8";
      2'd2: return "8x16";
      default: return "8x8";
    endcase
  endfunction

  function automatic void field_compare(input string field, input logic [31:0] expected, input logic [31:0] got);
    if (expected != got)
      note($sformatf("    %-9s expected 0x%0h got 0x%0h", field, expected, got));
  endfunction

  function automatic void report_mismatch(input int lane, input int mb, input logic [127:0] expected,
                                          input logic [127:0] got);
    mismatches++;
    fail($sformatf("decision mismatch: case %s lane %0d MB %0d (x %0d y %0d tag %0d) shape %s", case_name, lane, mb,
                   expected[99:93], expected[106:100], expected[110:107], shape_name(expected[112:111])));
    if (mismatches > 12)
      return;
    note($sformatf("    expected %h", expected));
    note($sformatf("    got      %h", got));
    field_compare("J", expected[31:0], got[31:0]);
    field_compare("R", 32'(expected[51:32]), 32'(got[51:32]));
    field_compare("D", 32'(expected[71:52]), 32'(got[71:52]));
    for (int i = 0; i < 4; i++)
      field_compare($sformatf("choice%0d", i), 32'(expected[72+3*i+:3]), 32'(got[72+3*i+:3]));
    for (int i = 0; i < 4; i++)
      field_compare($sformatf("subtype%0d", i), 32'(expected[84+2*i+:2]), 32'(got[84+2*i+:2]));
    field_compare("slice", 32'(expected[92]), 32'(got[92]));
    field_compare("mb_x", 32'(expected[99:93]), 32'(got[99:93]));
    field_compare("mb_y", 32'(expected[106:100]), 32'(got[106:100]));
    field_compare("tag", 32'(expected[110:107]), 32'(got[110:107]));
    field_compare("shape", 32'(expected[112:111]), 32'(got[112:111]));
    field_compare("reserved", 32'(expected[125:113]), 32'(got[125:113]));
    field_compare("lane", 32'(expected[127:126]), 32'(got[127:126]));
  endfunction

  function automatic void schedule_final(input int lane, input int mb, input int edge_cycle);
    logic [47:0] data;
    logic [47:0] other;
    int due;
    bit b_slice;
    if (final_plan == FINAL_PLAN_HELD)
      return;
    data = fin_mem[lane*MAX_MBS+mb];
    b_slice = dec_mem[(lane*MAX_MBS+mb)*4][92];
    due = edge_cycle + final_delay_min;
    if (final_delay_max > final_delay_min)
      due += final_roll(final_delay_max - final_delay_min + 1);
    final_queue.push_back('{due: due, data: data, lane: lane, legal: 1'b1});

    // Dropped final decisions around the first MB of every lane
    if (final_plan == FINAL_PLAN_DROPS && mb == 0) begin
      other = data;
      other[5:2] = data[5:2] + 4'd1;
      final_queue.push_back('{due: due - 12, data: other, lane: lane, legal: 1'b0});
      other = data;
      other[8:6] = b_slice ? 3'd4 : 3'd5;
      final_queue.push_back('{due: due - 11, data: other, lane: lane, legal: 1'b0});
      drops_planned += 2;
      if (!b_slice) begin
        other[8:6] = 3'd6;
        final_queue.push_back('{due: due - 10, data: other, lane: lane, legal: 1'b0});
        drops_planned++;
      end
      if (lane == 0) begin
        final_queue.push_back('{due: due + 1, data: data, lane: lane, legal: 1'b0});
        drops_planned++;
      end
    end
  endfunction

  function automatic void receive_beat(input logic [127:0] data, input int edge_cycle);
    int lane;
    int index;
    int mb;
    logic [127:0] expected;
    lane = int'(data[127:126]);

    // Four beats of one MB in consecutive transfers
    if (run_left > 0) begin
      if (lane != run_lane)
        fail($sformatf("decision beat of lane %0d inside the four beats of lane %0d", lane, run_lane));
      run_left--;
    end else begin
      run_lane = lane;
      run_left = 3;
    end

    index = dec_received[lane];
    if (index >= dec_expected[lane]) begin
      fail($sformatf("unexpected decision beat from lane %0d after its %0d expected beats: %h", lane,
                     dec_expected[lane], data));
      return;
    end
    mb = index / 4;
    expected = dec_mem[lane*MAX_MBS*4+index];
    if (data != expected)
      report_mismatch(lane, mb, expected, data);
    if (index % 4 == 0) begin
      first_beat_cycle[lane][mb] = edge_cycle;
      mb_order.push_back(lane);
    end
    dec_received[lane]++;
    if (index % 4 == 3)
      schedule_final(lane, mb, edge_cycle);
  endfunction

  // Everything on clk is driven at the falling edge and sampled by the design at the next rising edge
  always @(negedge clk) begin : main_driver
    logic ready_now;
    logic valid_now;
    logic [127:0] data_now;
    int edge_cycle;
    int pick;
    ready_now = cand_ready;
    valid_now = dec_valid;
    data_now = dec_data;
    edge_cycle = clk_cycle + 1;

    // Reset pin
    if (reset_request) begin
      if (rst_n) begin
        reset_age = 0;
        reset_edge_cycle = edge_cycle;
        reset_ready_seen = 1'b0;
        reset_valid_seen = 1'b0;
      end else begin
        reset_age++;
      end
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    // No port takes a transfer while its logic is in reset
    if (!rst_n && reset_age >= 4) begin
      if (ready_now && !reset_ready_seen) begin
        fail($sformatf("cand_ready high %0d cycles into rst_n", reset_age));
        reset_ready_seen = 1'b1;
      end
      if (valid_now && !reset_valid_seen) begin
        fail($sformatf("dec_valid high %0d cycles into rst_n", reset_age));
        reset_valid_seen = 1'b1;
      end
    end
    if (expect_closed && ready_now && !closed_violation_seen) begin
      fail("cand_ready high while the intake must be closed");
      closed_violation_seen = 1'b1;
    end
    if (!expect_closed)
      closed_violation_seen = 1'b0;

    // Candidate stream
    if (source_mode == SOURCE_OFF)
      offer_busy = 1'b0;
    else if (!offer_busy)
      choose_offer();
    if (source_mode != SOURCE_OFF) begin
      stream_cycles++;
      if (ready_now)
        stream_ready_cycles++;
    end
    if (offer_busy) begin
      cand_valid = 1'b1;
      cand_data = offer_data;
      if (ready_now) begin
        take_offer(edge_cycle);
        offer_busy = 1'b0;
      end
    end else begin
      cand_valid = 1'b0;
      for (int w = 0; w < 8; w++) begin
        stream_seed = next_random(stream_seed);
        cand_data[32*w+:32] = stream_seed;
      end
    end

    // Decision stream
    case (ready_mode)
      READY_ALWAYS: dec_ready = 1'b1;
      READY_RANDOM: dec_ready = ready_roll(100) < ready_percent;
      default: dec_ready = 1'b0;
    endcase
    if (!rst_n || decisions_ignored) begin
      hold_pending = 1'b0;
      run_left = 0;
    end else begin
      if (hold_pending && (!valid_now || data_now != hold_data))
        fail($sformatf("decision beat changed while dec_ready was low: %h became %s%h", hold_data,
                       pick_text(valid_now, "", "invalid "), data_now));
      if (run_left > 0 && !valid_now)
        fail($sformatf("gap inside the four decision beats of lane %0d", run_lane));
      hold_pending = valid_now && !dec_ready;
      hold_data = data_now;
      if (valid_now && dec_ready)
        receive_beat(data_now, edge_cycle);
    end

    // Final decisions
    if (final_inject) begin
      fin_valid = 1'b1;
      fin_data = final_inject_data;
      final_inject = 1'b0;
    end else begin
      pick = -1;
      foreach (final_queue[i]) begin
        if (final_queue[i].due <= edge_cycle && (pick < 0 || final_queue[i].due < final_queue[pick].due))
          pick = i;
      end
      if (pick >= 0) begin
        fin_valid = 1'b1;
        fin_data = final_queue[pick].data;
        if (final_queue[pick].legal) begin
          final_cycle[final_queue[pick].lane][finals_legal[final_queue[pick].lane]] = edge_cycle;
          finals_legal[final_queue[pick].lane]++;
        end
        final_queue.delete(pick);
      end else begin
        fin_valid = 1'b0;
        final_seed = next_random(final_seed);
        fin_data = {final_seed[15:0], next_random(final_seed)};
      end
    end
  end

  // AHB-Lite master on hclk
  // Transfers are numbered in issue order and kept in slots, so that a caller needs only the number
  localparam int BUS_SLOTS = 256;

  logic [11:0] bus_addr [BUS_SLOTS];
  bit          bus_is_write [BUS_SLOTS];
  logic [2:0]  bus_size [BUS_SLOTS];
  logic [31:0] bus_wdata [BUS_SLOTS];
  logic [31:0] bus_rdata [BUS_SLOTS];
  bit          bus_error [BUS_SLOTS];
  bit          bus_aborted [BUS_SLOTS];
  bit          bus_alarm [BUS_SLOTS];
  real         bus_edge_ns [BUS_SLOTS];
  int bus_issued = 0;
  int bus_started = 0;
  int bus_done = 0;
  int bus_address_id = -1;
  int bus_data_id = -1;
  bit bus_error_first = 1'b0;
  int bus_reset_cycles = 6;
  bit bus_reset_junk = 1'b0;

  function automatic void bus_complete(input int id, input bit aborted);
    bus_aborted[id%BUS_SLOTS] = aborted;
    bus_done = id + 1;
  endfunction

  always @(negedge hclk) begin : bus_master
    logic ready;
    logic response;
    logic [31:0] idle_bits;
    int slot;
    ready = ahb_hreadyout;
    response = ahb_hresp;

    if (bus_reset_cycles > 0) begin
      // Transfers under way are lost with the reset
      if (bus_data_id >= 0)
        bus_complete(bus_data_id, 1'b1);
      if (bus_address_id >= 0)
        bus_complete(bus_address_id, 1'b1);
      bus_data_id = -1;
      bus_address_id = -1;
      bus_error_first = 1'b0;
      ahb_hresetn = 1'b0;
      bus_reset_cycles--;
      ahb_hready = 1'b1;
      ahb_hwdata = 32'h0000_0001;
      // A write of RUN that the slave must ignore while in reset
      if (bus_reset_junk && bus_reset_cycles > 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_haddr = ADDR_CTRL;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwrite = 1'b0;
      end
    end else begin
      if (!ahb_hresetn) begin
        if (!ready)
          fail("ahb_hreadyout low during ahb_hresetn");
        ready = 1'b1;
        response = 1'b0;
      end
      ahb_hresetn = 1'b1;
      ahb_hready = ready;

      // Data phase
      if (bus_data_id >= 0) begin
        slot = bus_data_id % BUS_SLOTS;
        ahb_hwdata = bus_is_write[slot] ? bus_wdata[slot] : bus_random();
        if (!ready) begin
          if (!response)
            fail($sformatf("wait state on an OKAY response at 0x%03h", bus_addr[slot]));
          else if (bus_error_first)
            fail($sformatf("ERROR response at 0x%03h longer than two cycles", bus_addr[slot]));
          bus_error_first = 1'b1;
        end else begin
          if (response && !bus_error_first)
            fail($sformatf("ERROR response at 0x%03h without its first cycle", bus_addr[slot]));
          if (!response && bus_error_first)
            fail($sformatf("ERROR response at 0x%03h withdrawn in its second cycle", bus_addr[slot]));
          bus_error[slot] = response;
          bus_rdata[slot] = ahb_hrdata;
          bus_alarm[slot] = temp_alarm;
          bus_edge_ns[slot] = hclk_rise_ns;
          bus_complete(bus_data_id, 1'b0);
          bus_data_id = -1;
          bus_error_first = 1'b0;
        end
      end else begin
        ahb_hwdata = bus_random();
        if (!ready || response)
          fail("AHB response with no transfer in its data phase");
      end

      // Address phase
      if (bus_address_id < 0 && bus_started < bus_issued) begin
        bus_address_id = bus_started;
        bus_started++;
      end
      if (bus_address_id >= 0) begin
        slot = bus_address_id % BUS_SLOTS;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_haddr = bus_addr[slot];
        ahb_hwrite = bus_is_write[slot];
        ahb_hsize = bus_size[slot];
        if (ready) begin
          bus_data_id = bus_address_id;
          bus_address_id = -1;
        end
      end else begin
        // Idle, selected or not
        idle_bits = bus_random();
        ahb_hsel = idle_bits[0];
        ahb_htrans = 2'd0;
        ahb_haddr = idle_bits[15:4];
        ahb_hwrite = idle_bits[1];
        ahb_hsize = 3'd2;
      end
    end
  end

  function automatic int bus_push(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'd2);
    int slot;
    slot = bus_issued % BUS_SLOTS;
    bus_addr[slot] = addr;
    bus_is_write[slot] = write;
    bus_size[slot] = size;
    bus_wdata[slot] = wdata;
    bus_issued++;
    return bus_issued - 1;
  endfunction

  task automatic bus_wait(input int id);
    while (bus_done <= id)
      @(posedge hclk);
    if (bus_aborted[id%BUS_SLOTS])
      fail($sformatf("AHB transfer at 0x%03h cut by ahb_hresetn", bus_addr[id%BUS_SLOTS]));
  endtask

  function automatic logic [31:0] read_data(input int id);
    return bus_rdata[id%BUS_SLOTS];
  endfunction

  function automatic bit refused(input int id);
    return bus_error[id%BUS_SLOTS];
  endfunction

  function automatic void expect_response(input int id, input bit error, input string what);
    int slot;
    slot = id % BUS_SLOTS;
    if (bus_error[slot] != error)
      fail($sformatf("%s: %s to 0x%03h got %s, expected %s", what, pick_text(bus_is_write[slot], "write", "read"),
                     bus_addr[slot], pick_text(bus_error[slot], "ERROR", "OKAY"), pick_text(error, "ERROR", "OKAY")));
  endfunction

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    int id;
    id = bus_push(addr, 1'b0, '0);
    bus_wait(id);
    expect_response(id, 1'b0, "bus_read");
    data = read_data(id);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    int id;
    id = bus_push(addr, 1'b1, data);
    bus_wait(id);
    expect_response(id, 1'b0, "bus_write");
  endtask

  task automatic bus_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_read(addr, data);
    if (data != expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // Sensor reset and code checks

  int  sens_reset_cycles = 5;
  real sens_release_ns = 0.0;

  always @(negedge sens_clk) begin : sensor_reset_driver
    if (sens_reset_cycles > 0) begin
      sens_rst_n = 1'b0;
      sens_reset_cycles--;
    end else begin
      if (!sens_rst_n)
        sens_release_ns = $realtime;
      sens_rst_n = 1'b1;
    end
  end

  int  sensor_last = -1;
  int  sensor_shown = 0;
  bit  sensor_restart_allowed = 1'b1;
  bit  sensor_cut = 1'b0;
  real sensor_restart_after_ns = 0.0;
  bit  sensor_strict = 1'b0;
  bit  sensor_enabled = 1'b0;
  int  sensor_reports = 0;
  bit  sensor_fresh = 1'b0;
  bit  poll_run = 1'b0;
  bit  poll_busy = 1'b0;
  int  poll_interval = 12;

  function automatic logic [11:0] sensor_next(input logic [11:0] code);
    return code + SENSOR_CODE_STEP;
  endfunction

  function automatic bit code_alarms(input logic [11:0] code);
    return code >= SENSOR_ALARM_CODE;
  endfunction

  function automatic void sensor_check(input logic [31:0] value, input bit alarm_pin);
    logic [11:0] code;
    bit fresh;
    bit ahead;
    bit alarm_low;
    bit alarm_high;
    code = value[11:0];
    fresh = value[16];
    if ((value & ~32'h0101_0FFF) != 0)
      fail($sformatf("TSENS_CODE reserved bits set: 0x%08h", value));

    if (fresh) begin
      sensor_fresh = 1'b1;
      ahead = 1'b0;
      if (!sensor_strict && sensor_last >= 0) begin
        for (int n = 2; n <= 4; n++) begin
          if (code == 12'(sensor_last + n * SENSOR_CODE_STEP))
            ahead = 1'b1;
        end
      end
      if (sensor_cut) begin
        if (code != SENSOR_FIRST_CODE)
          fail($sformatf("code 0x%03h after the sensor reset; the cut conversion must not report and the run must restart at 0x%03h",
                         code, SENSOR_FIRST_CODE));
        else if ($realtime < sensor_restart_after_ns)
          fail($sformatf("code 0x%03h %0.0f ns after the sensor reset ended, before the enable can have passed its synchroniser",
                         code, $realtime - sens_release_ns));
        else
          note($sformatf("new run from 0x%03h %0.0f ns after sens_rst_n ended", code, $realtime - sens_release_ns));
        sensor_cut = 1'b0;
        sensor_restart_allowed = 1'b0;
      end else if (sensor_last >= 0 && code == sensor_next(12'(sensor_last))) begin
      end else if (code == SENSOR_FIRST_CODE && (sensor_restart_allowed || sensor_last < 0)) begin
        sensor_restart_allowed = 1'b0;
      end else if (ahead) begin
      end else if (sensor_last >= 0 && code == 12'(sensor_last)) begin
        fail($sformatf("code 0x%03h reported twice", code));
      end else begin
        fail($sformatf("unexpected code 0x%03h, the last was 0x%03h", code, 12'(sensor_last)));
      end
      sensor_last = int'(code);
      sensor_shown = int'(code);
      sensor_reports++;
    end else if (code != 12'(sensor_shown)) begin
      fail($sformatf("TSENS_CODE changed to 0x%03h without NEW, it held 0x%03h", code, 12'(sensor_shown)));
      sensor_shown = int'(code);
    end

    // The macro holds the last code seen or the one after it
    alarm_low = 1'b0;
    alarm_high = 1'b0;
    if (sensor_last < 0) begin
      alarm_low = 1'b1;
    end else begin
      if (code_alarms(12'(sensor_last)))
        alarm_high = 1'b1;
      else
        alarm_low = 1'b1;
      if (sensor_enabled) begin
        if (code_alarms(sensor_next(12'(sensor_last))))
          alarm_high = 1'b1;
        else
          alarm_low = 1'b1;
      end
    end
    if (sensor_restart_allowed || sensor_cut)
      alarm_low = 1'b1;
    if (alarm_high != alarm_low) begin
      if (alarm_pin != alarm_high)
        fail($sformatf("temp_alarm is %0b %s", alarm_pin, pick_text(sensor_last < 0, "before the first code",
                       $sformatf("after code 0x%03h", 12'(sensor_last)))));
      if (value[24] != alarm_high)
        fail($sformatf("TSENS_CODE.ALARM is %0b %s", value[24], pick_text(sensor_last < 0, "before the first code",
                       $sformatf("after code 0x%03h", 12'(sensor_last)))));
    end
  endfunction

  // Two reads back to back: the second must see NEW cleared by the first
  task automatic sensor_read_pair();
    int first;
    int second;
    bit first_new;
    int transfer;
    first = bus_push(ADDR_TSENS_CODE, 1'b0, '0);
    second = bus_push(ADDR_TSENS_CODE, 1'b0, '0);
    bus_wait(second);
    transfer = first;
    if (refused(transfer))
      fail("read of TSENS_CODE got ERROR");
    first_new = bus_rdata[transfer % BUS_SLOTS][16];
    sensor_check(read_data(transfer), bus_alarm[transfer % BUS_SLOTS]);
    transfer = second;
    if (refused(transfer))
      fail("read of TSENS_CODE got ERROR");
    if (first_new && bus_rdata[transfer % BUS_SLOTS][16])
      fail($sformatf("TSENS_CODE.NEW still set in the read after the one that returned it (0x%08h)", read_data(transfer)));
    sensor_check(read_data(transfer), bus_alarm[transfer % BUS_SLOTS]);
  endtask

  task automatic sensor_poller();
    forever begin
      while (!poll_run)
        @(posedge hclk);
      poll_busy = 1'b1;
      sensor_read_pair();
      poll_busy = 1'b0;
      for (int i = 0; i < poll_interval && poll_run; i++)
        @(posedge hclk);
    end
  endtask

  task automatic poll_start();
    poll_run = 1'b1;
  endtask

  task automatic poll_stop();
    poll_run = 1'b0;
    while (poll_busy)
      @(posedge hclk);
  endtask

  // Common steps

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_sens(input int cycles);
    repeat (cycles) @(posedge sens_clk);
  endtask

  function automatic void print_progress();
    for (int k = 0; k < lane_count; k++)
      note($sformatf("  lane %0d: beats %0d of %0d taken, decision beats %0d of %0d, final decisions %0d sent", k,
               source_sent[k], source_limit[k], dec_received[k], dec_expected[k], finals_legal[k]));
    note($sformatf("  cand_ready %0b, dec_valid %0b, rst_n %0b, ahb_hresetn %0b, sens_rst_n %0b", cand_ready, dec_valid,
             rst_n, ahb_hresetn, sens_rst_n));
  endfunction

  // Resets start asserted; each is held longer than four cycles of its clock
  task automatic bring_up();
    phase_name = "bring-up";
    wait_clk(10);
    reset_request = 1'b0;
    while (ahb_hresetn !== 1'b1)
      @(posedge hclk);
    while (sens_rst_n !== 1'b1)
      @(posedge sens_clk);
    wait_hclk(2);
    decisions_ignored = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDR_STATUS, status);
    if ((status & ~32'h0000_00F3) != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", status));
  endtask

  task automatic wait_status(input int bit_index, input logic level, input int reads, input string what);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      if (count > 0)
        wait_hclk(2);
      read_status(status);
      count++;
    end while (status[bit_index] !== level && count <= reads);
    if (status[bit_index] !== level)
      fail($sformatf("%s: STATUS[%0d] did not become %0b within %0d reads (0x%08h)", what, bit_index, level, reads,
                     status));
  endtask

  logic [15:0] lambda_programmed [LAMBDA_ENTRIES];

  task automatic write_lambda_table(input bit from_case, input logic [15:0] pattern);
    int ids [LAMBDA_ENTRIES];
    int transfer;
    logic [15:0] value [LAMBDA_ENTRIES];
    for (int q = 0; q < lambda_count; q++) begin
      value[q] = from_case ? lambda_mem[q] : (pattern ^ 16'(q * 16'h0123));
      ids[q] = bus_push(ADDR_LAMBDA + 12'(4 * q), 1'b1, {16'hDEAD, value[q]});
    end
    bus_wait(ids[LAMBDA_ENTRIES-1]);
    for (int q = 0; q < lambda_count; q++) begin
      transfer = ids[q];
      if (refused(transfer))
        fail($sformatf("write of LAMBDA[%0d] got ERROR while STOPPED", q));
      else
        lambda_programmed[q] = value[q];
    end
  endtask

  task automatic check_lambda_table(input string what);
    int ids [LAMBDA_ENTRIES];
    int transfer;
    for (int q = 0; q < lambda_count; q++)
      ids[q] = bus_push(ADDR_LAMBDA + 12'(4 * q), 1'b0, '0);
    bus_wait(ids[LAMBDA_ENTRIES-1]);
    for (int q = 0; q < lambda_count; q++) begin
      transfer = ids[q];
      if (refused(transfer) || read_data(transfer) != {16'h0, lambda_programmed[q]})
        fail($sformatf("%s: LAMBDA[%0d] reads 0x%08h%s, expected 0x%08h", what, q, read_data(transfer),
                       pick_text(refused(transfer), " with ERROR", ""), {16'h0, lambda_programmed[q]}));
    end
  endtask

  // Cases are read by one process, so that the reading code stands once
  string case_request = "";
  int case_requests = 0;
  int case_reads = 0;

  initial begin : case_reader
    forever begin
      while (case_reads == case_requests)
        @(posedge clk);
      read_case(case_request);
      case_reads++;
    end
  end

  task automatic load_case(input string name);
    case_request = name;
    case_requests++;
    while (case_reads < case_requests)
      @(posedge clk);
  endtask

  // Bring-up, λ table of the case and RUN
  task automatic start_case(input string name);
    load_case(name);
    reset_traffic_state();
    bring_up();
    phase_name = "programming";
    wait_status(0, 1'b1, 100, "STOPPED after reset");
    write_lambda_table(1'b1, '0);
    bus_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_traffic_done(input int max_cycles);
    int start;
    bit done;
    start = clk_cycle;
    done = 1'b0;
    while (!done && clk_cycle - start < max_cycles) begin
      wait_clk(16);
      done = final_queue.size() == 0;
      for (int k = 0; k < lane_count; k++)
        if (dec_received[k] < dec_expected[k])
          done = 1'b0;
    end
    if (!done) begin
      fail($sformatf("case %s not finished after %0d cycles", case_name, max_cycles));
      print_progress();
      finish_bench();
    end
    // Commits and counter crossings
    wait_clk(40);
    wait_hclk(12);
  endtask

  task automatic read_counters(output int counts [LANES], output int drops);
    logic [31:0] data;
    for (int k = 0; k < lane_count; k++) begin
      bus_read(ADDR_MB_COUNT + 12'(4 * k), data);
      counts[k] = int'(data);
    end
    bus_read(ADDR_FIN_DROPS, data);
    drops = int'(data);
  endtask

  // MB_COUNT[k] must be base[k] plus the MBs of the case, FIN_DROPS the planned drops
  int no_base [LANES] = '{0, 0, 0, 0};

  task automatic check_counters(input int base [LANES], input int drops_expected);
    int counts [LANES];
    int drops;
    read_counters(counts, drops);
    for (int k = 0; k < lane_count; k++)
      if (counts[k] != base[k] + case_mbs[k])
        fail($sformatf("MB_COUNT[%0d] is %0d, expected %0d", k, counts[k], base[k] + case_mbs[k]));
    if (drops != drops_expected)
      fail($sformatf("FIN_DROPS is %0d, expected %0d", drops, drops_expected));
  endtask

  task automatic check_idle_status(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[7:4] != 4'h0)
      fail($sformatf("%s: LANE_BUSY is 0x%0h with every MB committed", what, status[7:4]));
  endtask

  function automatic void set_seeds(input int seed);
    int value;
    value = seed;
    void'($value$plusargs("seed=%d", value));
    stream_seed = 32'(value) * 32'h9E37_79B9 + 32'h1;
    ready_seed = 32'(value) * 32'h85EB_CA6B + 32'h3;
    final_seed = 32'(value) * 32'hC2B2_AE35 + 32'h5;
    bus_seed = 32'(value) * 32'h27D4_EB2F + 32'h7;
  endfunction

  // Runs

  // Sustained workload and the cycles-per-MB figure
  task automatic test_workload();
    real per_mb;
    real worst;
    logic [31:0] status;
    watchdog_ns = 60000.0;
    phase_name = "workload traffic";
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_ALWAYS;
    final_delay_min = 32;
    final_delay_max = 32;
    while (dec_received[0] < 8)
      @(posedge clk);
    read_status(status);
    if (status[7:4] != 4'hF)
      fail($sformatf("LANE_BUSY is 0x%0h with all four lanes in traffic", status[7:4]));
    wait_traffic_done(40000);

    // Figure: per lane, first decision beat of MB 4 to that of the last MB, over the MBs between
    worst = 0.0;
    for (int k = 0; k < lane_count; k++) begin
      if (case_mbs[k] - 1 <= STEADY_FIRST_MB) begin
        fail($sformatf("lane %0d has too few MBs for the steady-state figure", k));
      end else begin
        per_mb = real'(first_beat_cycle[k][case_mbs[k]-1] - first_beat_cycle[k][STEADY_FIRST_MB]) /
                 real'(case_mbs[k] - 1 - STEADY_FIRST_MB);
        note($sformatf("lane %0d: %0.1f cycles per MB from MB %0d to MB %0d", k, per_mb, STEADY_FIRST_MB, case_mbs[k] - 1));
        if (per_mb > worst)
          worst = per_mb;
      end
    end
    note($sformatf("stream: %0d beats, cand_ready high in %0d of %0d cycles", beats_taken, stream_ready_cycles,
             stream_cycles));
    note($sformatf("FIGURE cycles_per_mb %0d", int'($ceil(worst))));
    if (worst > real'(CYCLES_PER_MB_LIMIT))
      fail($sformatf("%0.1f cycles per MB is above the specification's %0d", worst, CYCLES_PER_MB_LIMIT));

    check_counters(no_base, 0);
    check_idle_status("after the workload");
  endtask

  // Random gaps, lane order and back-pressure on one case
  task automatic test_random_case(input string name);
    watchdog_ns = 80000.0;
    phase_name = {name, " traffic"};
    source_mode = SOURCE_RANDOM;
    source_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    final_delay_min = 2;
    final_delay_max = 48;
    final_plan = FINAL_PLAN_DROPS;
    wait_traffic_done(60000);
    check_counters(no_base, drops_planned);
    note($sformatf("%0d final decisions dropped as planned", drops_planned));
    check_idle_status({"after ", name});
  endtask

  // Final decisions in the cycle after the fourth beat, with the stream and decisions at full rate
  task automatic test_direct_line();
    watchdog_ns = 20000.0;
    phase_name = "direct_line traffic";
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_ALWAYS;
    final_delay_min = 1;
    final_delay_max = 1;
    wait_traffic_done(10000);
    check_counters(no_base, 0);
    check_idle_status("after direct_line");
  endtask

  // Bursts of one lane's MB at a time
  task automatic test_burst();
    watchdog_ns = 30000.0;
    phase_name = "bursts";
    burst_gap = 16;
    burst_idle = burst_gap;
    source_mode = SOURCE_BURST;
    ready_mode = READY_ALWAYS;
    final_delay_min = 32;
    final_delay_max = 32;
    wait_traffic_done(20000);
    if (bursts_checked != case_mbs[0] + case_mbs[1] + case_mbs[2] + case_mbs[3])
      fail($sformatf("%0d bursts checked, expected one per MB", bursts_checked));
    check_counters(no_base, 0);
  endtask

  // rst_n alone in mid-traffic, then a restart from HELD
  task automatic test_reset_main();
    int counts_before [LANES];
    int counts_after [LANES];
    int drops_before;
    int drops_after;
    int first_read;
    logic [31:0] status;
    watchdog_ns = 60000.0;
    limit_mbs(8);
    bus_write(ADDR_TSENS_CTRL, 32'h1);
    phase_name = "traffic before rst_n";
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    while (dec_received[0] < 8 || dec_received[3] < 4)
      @(posedge clk);
    read_counters(counts_before, drops_before);
    read_status(status);
    if (status[7:4] == 4'h0)
      fail("LANE_BUSY is clear in mid-traffic");
    wait_clk(17);

    // Assert rst_n with MBs partly staged and lanes busy
    phase_name = "rst_n asserted";
    decisions_ignored = 1'b1;
    source_mode = SOURCE_OFF;
    reset_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    final_queue.delete();
    note($sformatf("rst_n asserted at cycle %0d with %0d beats taken", reset_edge_cycle, beats_taken));
    wait_clk(6);

    // A final decision while in reset is ignored and not counted
    final_inject_data = fin_mem[1*MAX_MBS];
    final_inject_data[5:2] = 4'(dec_received[1] / 4 + 3);
    final_inject = 1'b1;
    wait_clk(2);

    // Restart data, offered from the first cycle after the release
    load_case("short");
    reset_traffic_state();
    expect_closed = 1'b1;
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    decisions_ignored = 1'b0;
    wait_clk(12);
    reset_request = 1'b0;
    while (rst_n !== 1'b1)
      @(posedge clk);

    // An AHB read in the first hclk cycle after the release
    phase_name = "held after rst_n";
    first_read = bus_push(ADDR_STATUS, 1'b0, '0);
    bus_wait(first_read);
    expect_response(first_read, 1'b0, "first read after rst_n");
    wait_status(1, 1'b1, 10, "HELD after rst_n");
    bus_expect(ADDR_CTRL, 32'h1, "CTRL kept over rst_n");
    bus_expect(ADDR_TSENS_CTRL, 32'h1, "TSENS_CTRL kept over rst_n");
    check_lambda_table("λ table kept over rst_n");
    wait_hclk(20);
    read_counters(counts_after, drops_after);
    for (int k = 0; k < lane_count; k++)
      if (counts_after[k] < counts_before[k] || counts_after[k] > counts_before[k] + 2)
        fail($sformatf("MB_COUNT[%0d] is %0d after rst_n, %0d before", k, counts_after[k], counts_before[k]));
    if (drops_after != drops_before)
      fail($sformatf("FIN_DROPS went from %0d to %0d over rst_n", drops_before, drops_after));
    read_status(status);
    if (status[1] != 1'b1 || status[7:4] != 4'h0)
      fail($sformatf("STATUS 0x%08h after rst_n, expected HELD and no busy lane", status));
    wait_clk(60);

    // The intake opens only after RUN is cleared and set again
    phase_name = "RUN cleared after rst_n";
    bus_write(ADDR_CTRL, 32'h0);
    wait_status(0, 1'b1, 100, "STOPPED after RUN cleared");
    read_status(status);
    if (!status[1])
      fail("HELD cleared before RUN was set again");
    write_lambda_table(1'b1, '0);
    expect_closed = 1'b0;
    bus_write(ADDR_CTRL, 32'h1);
    wait_status(1, 1'b0, 20, "HELD after RUN set again");
    phase_name = "short after rst_n";
    wait_traffic_done(20000);
    check_counters(counts_after, drops_after);
    check_idle_status("after the restart");
    reset_drop_sweep();
  endtask

  // One final decision to an idle lane per rst_n pulse, sampled at the pin from edge -6 to edge 3 of the
  // pulse (edge 1 samples rst_n low first), for each lane. The lane reports a drop three edges after the
  // pin and the top's status flops are in reset from edge 3, so a decision sampled at edge -1 or later is
  // not counted; an earlier one is counted once or not at all.
  localparam int SWEEP_FIRST_EDGE = -6;
  localparam int SWEEP_LAST_EDGE = 3;

  task automatic reset_drop_sweep();
    logic [31:0] data;
    int drops_prior;
    int drops_now;
    string profile;
    phase_name = "final decisions around rst_n";
    bus_read(ADDR_FIN_DROPS, data);
    drops_prior = int'(data);
    for (int k = 0; k < lane_count; k++) begin
      profile = "";
      for (int e = SWEEP_FIRST_EDGE; e <= SWEEP_LAST_EDGE; e++) begin
        @(posedge clk);
        final_inject_data = {30'h0, 4'h0, 5'h0, 3'd0, 4'h0, 2'(k)};
        if (e <= 1) begin
          final_inject = 1'b1;
          wait_clk(1 - e);
          reset_request = 1'b1;
        end else begin
          reset_request = 1'b1;
          wait_clk(e - 1);
          final_inject = 1'b1;
        end
        wait_clk(8);
        reset_request = 1'b0;
        while (rst_n !== 1'b1)
          @(posedge clk);
        wait_clk(12);
        wait_hclk(30);
        bus_read(ADDR_FIN_DROPS, data);
        drops_now = int'(data);
        profile = {profile, $sformatf(" %0d", drops_now - drops_prior)};
        if (drops_now < drops_prior || drops_now > drops_prior + 1)
          fail($sformatf("FIN_DROPS went from %0d to %0d for one final decision to lane %0d at edge %0d of rst_n",
                         drops_prior, drops_now, k, e));
        else if (e >= -1 && drops_now != drops_prior)
          fail($sformatf("FIN_DROPS counted a final decision to lane %0d at edge %0d of rst_n", k, e));
        drops_prior = drops_now;
      end
      note($sformatf("lane %0d: FIN_DROPS steps for edges %0d to %0d of rst_n:%s", k, SWEEP_FIRST_EDGE,
               SWEEP_LAST_EDGE, profile));
    end
  endtask

  // ahb_hresetn alone in mid-traffic and while the sensor reports
  task automatic test_reset_bus();
    int counts [LANES];
    int drops;
    int assert_cycle;
    int release_cycle;
    int taken_at_assert;
    int ids [6];
    int low;
    int high;
    int reports_before;
    int transfer;
    watchdog_ns = 60000.0;
    limit_mbs(10);
    bus_write(ADDR_TSENS_CTRL, 32'h1);
    sensor_enabled = 1'b1;
    sensor_restart_allowed = 1'b1;
    poll_start();
    phase_name = "traffic before ahb_hresetn";
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    while (dec_received[0] < 12 || sensor_reports < 2)
      @(posedge hclk);

    // Reset right after a new code was read, while its handshake is still closing
    sensor_fresh = 1'b0;
    while (!sensor_fresh)
      @(posedge hclk);
    poll_stop();
    phase_name = "ahb_hresetn asserted";
    bus_reset_junk = 1'b1;
    ids[0] = bus_push(ADDR_TSENS_CTRL, 1'b1, 32'h1);
    ids[1] = bus_push(ADDR_TSENS_CTRL, 1'b0, '0);
    ids[2] = bus_push(ADDR_CTRL, 1'b0, '0);
    ids[3] = bus_push(ADDR_TSENS_CODE, 1'b0, '0);
    ids[4] = bus_push(ADDR_FIN_DROPS, 1'b0, '0);
    ids[5] = bus_push(ADDR_MB_COUNT, 1'b0, '0);
    bus_reset_cycles = 6;
    while (ahb_hresetn !== 1'b0)
      @(posedge hclk);
    assert_cycle = clk_cycle;
    taken_at_assert = beats_taken;
    wait_clk(18);
    expect_closed = 1'b1;
    note($sformatf("ahb_hresetn asserted at cycle %0d, intake closed after %0d more beats", assert_cycle,
             beats_taken - taken_at_assert));
    while (ahb_hresetn !== 1'b1)
      @(posedge hclk);
    release_cycle = clk_cycle;
    sensor_shown = 0;
    sensor_restart_allowed = 1'b1;

    // The first transfers after the release are served normally
    bus_wait(ids[5]);
    transfer = ids[0];
    expect_response(transfer, 1'b0, "first transfer after ahb_hresetn");
    transfer = ids[1];
    expect_response(transfer, 1'b0, "second transfer after ahb_hresetn");
    if (read_data(transfer) != 32'h1)
      fail($sformatf("TSENS_CTRL reads 0x%08h after the write in the first cycle after ahb_hresetn", read_data(transfer)));
    transfer = ids[2];
    if (refused(transfer) || read_data(transfer) != 32'h0)
      fail($sformatf("CTRL reads 0x%08h after ahb_hresetn, RUN must be cleared", read_data(transfer)));
    transfer = ids[3];
    if (refused(transfer))
      fail("read of TSENS_CODE after ahb_hresetn got ERROR");
    sensor_check(read_data(transfer), bus_alarm[transfer % BUS_SLOTS]);
    transfer = ids[4];
    if (refused(transfer) || read_data(transfer) != 32'h0)
      fail($sformatf("FIN_DROPS reads 0x%08h after ahb_hresetn, expected 0", read_data(transfer)));
    reports_before = sensor_reports;
    poll_start();

    // STOPPED once the clk domain has closed the intake; λ writes then allowed
    phase_name = "stopped after ahb_hresetn";
    wait_status(0, 1'b1, 60, "STOPPED after ahb_hresetn");
    poll_stop();
    write_lambda_table(1'b0, 16'h7A3C);
    check_lambda_table("λ written after STOPPED");
    poll_start();
    wait_clk(300);
    poll_stop();
    write_lambda_table(1'b1, '0);
    check_lambda_table("λ table restored");

    // RUN again resumes the partial MBs
    phase_name = "traffic after ahb_hresetn";
    expect_closed = 1'b0;
    ids[0] = bus_push(ADDR_CTRL, 1'b1, 32'h1);
    ids[1] = bus_push(ADDR_STATUS, 1'b0, '0);
    bus_wait(ids[1]);
    transfer = ids[1];
    if (bus_rdata[transfer % BUS_SLOTS][0])
      fail("STOPPED still set in the transfer after the write that set RUN");
    poll_start();
    wait_traffic_done(30000);
    poll_stop();
    if (sensor_reports <= reports_before)
      fail("no sensor code after ahb_hresetn");

    // Counters restart from the reset; an event in flight at the release may count
    read_counters(counts, drops);
    for (int k = 0; k < lane_count; k++) begin
      low = 0;
      high = 0;
      for (int m = 0; m < finals_legal[k]; m++) begin
        if (final_cycle[k][m] >= release_cycle)
          low++;
        if (final_cycle[k][m] >= assert_cycle - 40)
          high++;
      end
      if (counts[k] < low || counts[k] > high)
        fail($sformatf("MB_COUNT[%0d] is %0d after ahb_hresetn, expected %0d to %0d", k, counts[k], low, high));
    end
    if (drops != 0)
      fail($sformatf("FIN_DROPS is %0d, expected 0", drops));
    check_idle_status("after ahb_hresetn");
  endtask

  // sens_rst_n alone while the sensor converts
  task automatic test_reset_sensor();
    int first_read;
    int reports_at_release;
    int transfer;
    watchdog_ns = 40000.0;
    bus_write(ADDR_TSENS_CTRL, 32'h1);
    sensor_enabled = 1'b1;
    sensor_restart_allowed = 1'b1;
    sensor_strict = 1'b1;
    poll_start();
    phase_name = "sensor before sens_rst_n";
    source_mode = SOURCE_RANDOM;
    source_gap_percent = 10;
    ready_mode = READY_ALWAYS;
    while (sensor_reports < 2)
      @(posedge hclk);

    // Reset right after a code was read, with the next conversion under way
    sensor_fresh = 1'b0;
    while (!sensor_fresh)
      @(posedge hclk);
    phase_name = "sens_rst_n asserted";
    sensor_cut = 1'b1;
    sens_reset_cycles = 6;
    while (sens_rst_n !== 1'b0)
      @(posedge sens_clk);
    while (sens_rst_n !== 1'b1)
      @(posedge sens_clk);
    sensor_restart_after_ns = $realtime + 10.0 * SENS_PERIOD_NS;
    poll_stop();

    // A register access in the first hclk cycle after the release
    first_read = bus_push(ADDR_TSENS_CODE, 1'b0, '0);
    bus_wait(first_read);
    transfer = first_read;
    expect_response(transfer, 1'b0, "first read after sens_rst_n");
    if (bus_rdata[transfer % BUS_SLOTS][16])
      fail($sformatf("TSENS_CODE.NEW set right after sens_rst_n: 0x%08h", read_data(transfer)));
    sensor_check(read_data(transfer), bus_alarm[transfer % BUS_SLOTS]);
    bus_expect(ADDR_TSENS_CTRL, 32'h1, "TSENS_CTRL over sens_rst_n");
    bus_expect(ADDR_CTRL, 32'h1, "CTRL over sens_rst_n");
    reports_at_release = sensor_reports;
    poll_start();
    phase_name = "sensor after sens_rst_n";
    while (sensor_reports < reports_at_release + 3)
      @(posedge hclk);
    if (sensor_cut)
      fail("no new run of codes after sens_rst_n");
    wait_traffic_done(20000);
    poll_stop();
    check_counters(no_base, 0);
  endtask

  // Every register but STATUS and LAMBDA reads 0
  task automatic expect_registers_clear(input string what);
    logic [11:0] addresses [8];
    int ids [8];
    int transfer;
    addresses = '{ADDR_CTRL, ADDR_FIN_DROPS, ADDR_MB_COUNT, ADDR_MB_COUNT + 12'h4, ADDR_MB_COUNT + 12'h8,
                  ADDR_MB_COUNT + 12'hC, ADDR_TSENS_CTRL, ADDR_TSENS_CODE};
    for (int i = 0; i < $size(addresses); i++)
      ids[i] = bus_push(addresses[i], 1'b0, '0);
    bus_wait(ids[$size(addresses)-1]);
    for (int i = 0; i < $size(addresses); i++) begin
      transfer = ids[i];
      if (refused(transfer) || read_data(transfer) != 32'h0)
        fail($sformatf("%s: 0x%03h reads 0x%08h%s, expected 0", what, bus_addr[transfer % BUS_SLOTS], read_data(transfer),
                       pick_text(refused(transfer), " with ERROR", "")));
    end
  endtask

  // Register map, responses, λ write rules and final-decision drops
  task automatic test_bus();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [7];
    logic [2:0] bad_sizes [4];
    int unmapped_count;
    int read_only_count;
    int bad_size_count;
    int ids [8];
    int attempts;
    bit stopped_seen;
    int transfer;
    int status_before;
    int status_after;
    logic [31:0] status;
    watchdog_ns = 40000.0;
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h0FC, 12'h1D0, 12'h1FC, 12'h200, 12'h7F0, 12'hFFC};
    read_only = '{ADDR_STATUS, ADDR_FIN_DROPS, ADDR_MB_COUNT, ADDR_MB_COUNT + 12'h4, ADDR_MB_COUNT + 12'h8,
                  ADDR_MB_COUNT + 12'hC, ADDR_TSENS_CODE};
    bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd5};
    unmapped_count = $size(unmapped);
    read_only_count = $size(read_only);
    bad_size_count = $size(bad_sizes);
    load_case("short");
    reset_traffic_state();

    // A write in the first hclk cycle after ahb_hresetn, read back in the next
    ids[0] = bus_push(ADDR_TSENS_CTRL, 1'b1, 32'h1);
    ids[1] = bus_push(ADDR_TSENS_CTRL, 1'b0, '0);
    ids[2] = bus_push(ADDR_TSENS_CTRL, 1'b1, 32'h0);
    bring_up();
    phase_name = "register reset values";
    bus_wait(ids[2]);
    expect_response(ids[0], 1'b0, "first transfer after ahb_hresetn");
    transfer = ids[1];
    if (refused(transfer) || read_data(transfer) != 32'h1)
      fail($sformatf("TSENS_CTRL reads 0x%08h%s after the write in the first cycle after ahb_hresetn", read_data(transfer),
                     pick_text(refused(transfer), " with ERROR", "")));
    expect_response(ids[2], 1'b0, "third transfer after ahb_hresetn");
    expect_registers_clear("reset value");
    wait_status(0, 1'b1, 100, "STOPPED after reset");
    read_status(status);
    if (status != 32'h3)
      fail($sformatf("STATUS 0x%08h after reset, expected STOPPED and HELD", status));
    if (cand_ready)
      fail("cand_ready high with RUN clear");

    // Unmapped addresses and read-only registers
    phase_name = "unmapped and read-only";
    for (int i = 0; i < unmapped_count; i++)
      bus_expect(unmapped[i], 32'h0, "unmapped read");
    for (int i = 0; i < unmapped_count; i++)
      bus_write(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < read_only_count; i++)
      bus_write(read_only[i], 32'hFFFF_FFFF);
    for (int i = 0; i < unmapped_count; i++)
      bus_expect(unmapped[i], 32'h0, "unmapped read after a write");
    expect_registers_clear("after writes to read-only and unmapped addresses");
    read_status(status);
    if (status != 32'h3)
      fail($sformatf("STATUS 0x%08h after a write to it", status));

    // Read-write fields
    bus_write(ADDR_TSENS_CTRL, 32'hFFFF_FFFF);
    bus_expect(ADDR_TSENS_CTRL, 32'h1, "TSENS_CTRL holds ENABLE only");
    bus_write(ADDR_TSENS_CTRL, 32'h0);
    bus_expect(ADDR_TSENS_CTRL, 32'h0, "TSENS_CTRL cleared");
    write_lambda_table(1'b0, 16'h5A96);
    check_lambda_table("λ pattern");
    write_lambda_table(1'b0, 16'hA569);
    check_lambda_table("λ inverse pattern");

    // Sizes other than a word get a two-cycle ERROR and change nothing
    phase_name = "access sizes";
    for (int i = 0; i < bad_size_count; i++) begin
      ids[0] = bus_push(ADDR_CTRL, 1'b1, 32'h1, bad_sizes[i]);
      ids[1] = bus_push(ADDR_CTRL, 1'b0, '0, bad_sizes[i]);
      ids[2] = bus_push(ADDR_LAMBDA + 12'h8, 1'b1, 32'h1111, bad_sizes[i]);
      ids[3] = bus_push(ADDR_TSENS_CTRL, 1'b1, 32'h1, bad_sizes[i]);
      bus_wait(ids[3]);
      for (int j = 0; j < lane_count; j++)
        expect_response(ids[j], 1'b1, $sformatf("access of size %0d", bad_sizes[i]));
    end
    bus_expect(ADDR_CTRL, 32'h0, "CTRL after narrow writes");
    bus_expect(ADDR_TSENS_CTRL, 32'h0, "TSENS_CTRL after narrow writes");
    bus_expect(ADDR_LAMBDA + 12'h8, {16'h0, lambda_programmed[2]}, "LAMBDA[2] after a narrow write");
    if (cand_ready)
      fail("cand_ready high after narrow writes to CTRL");

    // A final decision for a lane that waits for none
    phase_name = "drops before traffic";
    @(posedge clk);
    final_inject_data = fin_mem[3*MAX_MBS];
    final_inject = 1'b1;
    drops_planned = 1;
    wait_hclk(30);
    bus_expect(ADDR_FIN_DROPS, 32'h1, "FIN_DROPS after a final decision to an idle lane");

    // λ write in the cycle after RUN is set
    phase_name = "RUN and λ";
    ids[0] = bus_push(ADDR_CTRL, 1'b1, 32'h1);
    ids[1] = bus_push(ADDR_LAMBDA + 12'h10, 1'b1, 32'h4321);
    ids[2] = bus_push(ADDR_STATUS, 1'b0, '0);
    bus_wait(ids[2]);
    expect_response(ids[0], 1'b0, "RUN set");
    expect_response(ids[1], 1'b1, "λ write right after RUN set");
    transfer = ids[2];
    if (bus_rdata[transfer % BUS_SLOTS][0])
      fail("STOPPED still set after RUN was set");
    bus_expect(ADDR_LAMBDA + 12'h10, {16'h0, lambda_programmed[4]}, "LAMBDA[4] after a refused write");
    wait_status(1, 1'b0, 20, "HELD after the first RUN");
    wait_clk(8);
    if (!cand_ready)
      fail("cand_ready low with RUN set and every lane idle");
    ids[0] = bus_push(ADDR_LAMBDA + 12'h14, 1'b1, 32'h0);
    bus_wait(ids[0]);
    expect_response(ids[0], 1'b1, "λ write while RUN is set");

    // RUN cleared and a λ write back to back, then writes until STOPPED
    ids[0] = bus_push(ADDR_CTRL, 1'b1, 32'h0);
    ids[1] = bus_push(ADDR_LAMBDA + 12'h18, 1'b1, 32'h1357);
    bus_wait(ids[1]);
    expect_response(ids[0], 1'b0, "RUN cleared");
    expect_response(ids[1], 1'b1, "λ write right after RUN cleared");
    attempts = 0;
    stopped_seen = 1'b0;
    do begin
      ids[0] = bus_push(ADDR_STATUS, 1'b0, '0);
      ids[1] = bus_push(ADDR_LAMBDA + 12'h18, 1'b1, 32'h2000 + 32'(attempts));
      ids[2] = bus_push(ADDR_STATUS, 1'b0, '0);
      bus_wait(ids[2]);
      status_before = ids[0];
      transfer = ids[1];
      status_after = ids[2];
      if (!refused(transfer) && !bus_rdata[status_after % BUS_SLOTS][0])
        fail("λ write accepted while STOPPED is clear");
      if (refused(transfer) && bus_rdata[status_before % BUS_SLOTS][0])
        fail("λ write refused with STOPPED set");
      stopped_seen = !refused(transfer);
      attempts++;
    end while (!stopped_seen && attempts < 60);
    if (!stopped_seen)
      fail("λ writes still refused 60 attempts after RUN was cleared");
    bus_expect(ADDR_LAMBDA + 12'h18, 32'h2000 + 32'(attempts - 1), "LAMBDA[6] after the race");
    wait_clk(4);
    if (cand_ready)
      fail("cand_ready high with STOPPED set");

    // Stop requests in quick succession
    phase_name = "RUN toggles";
    ids[0] = bus_push(ADDR_CTRL, 1'b1, 32'h1);
    ids[1] = bus_push(ADDR_CTRL, 1'b1, 32'h0);
    ids[2] = bus_push(ADDR_CTRL, 1'b1, 32'h1);
    ids[3] = bus_push(ADDR_CTRL, 1'b1, 32'h0);
    bus_wait(ids[3]);
    for (int j = 0; j < lane_count; j++)
      expect_response(ids[j], 1'b0, "RUN toggle");
    wait_status(0, 1'b1, 100, "STOPPED after RUN toggles");
    wait_clk(4);
    if (cand_ready)
      fail("cand_ready high after the last RUN toggle cleared RUN");

    // Traffic with dropped final decisions
    phase_name = "short with drops";
    write_lambda_table(1'b1, '0);
    check_lambda_table("λ table of the case");
    final_plan = FINAL_PLAN_DROPS;
    final_delay_min = 32;
    final_delay_max = 32;
    bus_write(ADDR_CTRL, 32'h1);
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_ALWAYS;
    while (dec_received[0] < 2)
      @(posedge clk);
    read_status(status);
    if (status[7:4] == 4'h0)
      fail("LANE_BUSY clear in traffic");
    wait_traffic_done(20000);

    // Lanes that wait for none drop them again
    for (int k = 0; k < lane_count; k++) begin
      @(posedge clk);
      final_inject_data = fin_mem[k*MAX_MBS+case_mbs[k]-1];
      final_inject = 1'b1;
      drops_planned++;
      wait_clk(3);
    end
    wait_hclk(30);
    check_counters(no_base, drops_planned);
    note($sformatf("%0d final decisions dropped as planned", drops_planned));
    check_idle_status("after traffic");

    // Counters ignore writes
    bus_write(ADDR_FIN_DROPS, 32'h0);
    bus_write(ADDR_MB_COUNT, 32'h0);
    bus_expect(ADDR_FIN_DROPS, 32'(drops_planned), "FIN_DROPS after a write");
    bus_expect(ADDR_MB_COUNT, 32'(case_mbs[0]), "MB_COUNT[0] after a write");
  endtask

  // Commit latency of the final decision, seen at MB_COUNT
  // hclk runs at exactly three clk periods, so final decisions sampled on three consecutive clk edges
  // meet every phase of hclk. The mean delay to the MB_COUNT update then moves by one for every clk
  // cycle added anywhere on the path, although each read only resolves one hclk cycle.
  localparam int COMMIT_READS = 16;
  localparam int COMMIT_PHASES = 3;
  localparam int COUNT_PATH_CYCLES = 9;

  int  commit_cycles = 6;
  real fin_edge_ns = 0.0;

  always @(posedge clk)
    if (fin_valid)
      fin_edge_ns = $realtime;

  // The waiting MB's final decision, sampled the given number of clk edges after an hclk edge, with
  // MB_COUNT of its lane read in every hclk cycle around it
  task automatic measure_commit(input int lane, input int mb, input int phase, output real delay);
    int ids [COMMIT_READS];
    int first_new;
    int transfer;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [11:0] addr;
    addr = ADDR_MB_COUNT + 12'(4 * lane);
    delay = 0.0;
    bus_read(addr, count_before);
    for (int i = 0; i < COMMIT_READS; i++)
      ids[i] = bus_push(addr, 1'b0, '0);
    @(posedge hclk);
    repeat (phase) @(posedge clk);
    final_inject_data = fin_mem[lane*MAX_MBS+mb];
    final_inject = 1'b1;
    bus_wait(ids[COMMIT_READS-1]);

    first_new = -1;
    for (int i = 0; i < COMMIT_READS; i++) begin
      transfer = ids[i];
      value = read_data(transfer);
      if (value == count_before + 32'd1 && !refused(transfer)) begin
        if (first_new < 0)
          first_new = i;
      end else if (value != count_before || first_new >= 0 || refused(transfer)) begin
        fail($sformatf("lane %0d MB %0d: MB_COUNT read %0d of the commit window is 0x%08h, expected %0d then %0d",
                       lane, mb, i, value, count_before, count_before + 32'd1));
        return;
      end
    end
    if (first_new < 0) begin
      fail($sformatf("lane %0d MB %0d: MB_COUNT still %0d %0d hclk cycles after the final decision", lane, mb, count_before,
                     COMMIT_READS));
      return;
    end
    transfer = ids[0];
    if (bus_edge_ns[transfer % BUS_SLOTS] >= fin_edge_ns) begin
      fail($sformatf("lane %0d MB %0d: the commit window opened after the final decision", lane, mb));
      return;
    end
    transfer = ids[first_new];
    delay = (bus_edge_ns[transfer % BUS_SLOTS] - fin_edge_ns) / clk_period_ns;
  endtask

  // Three MBs per lane, each committed in another phase of hclk. The update must come commit_cycles
  // plus COUNT_PATH_CYCLES after the edge that samples fin_valid: the lane reports the commit to the
  // top's flop, then the count passes a gathering flop and the request flop on clk, two
  // synchroniser flops and the counter on hclk.
  task automatic test_commit();
    real delay [LANES][COMMIT_PHASES];
    real low;
    real high;
    real mean;
    int figure;
    int counts [LANES];
    int drops;
    string where;
    watchdog_ns = 30000.0;
    void'($value$plusargs("commit_cycles=%d", commit_cycles));
    if (clk_period_ns * 3.0 < HCLK_PERIOD_NS - 0.001 || clk_period_ns * 3.0 > HCLK_PERIOD_NS + 0.001) begin
      fail($sformatf("commit latency needs hclk at three clk periods, clk period is %0.3f ns", clk_period_ns));
      finish_bench();
    end
    limit_mbs(COMMIT_PHASES);
    final_plan = FINAL_PLAN_HELD;
    phase_name = "commit latency";
    source_mode = SOURCE_INTERLEAVE;
    ready_mode = READY_ALWAYS;
    for (int m = 0; m < COMMIT_PHASES; m++) begin
      for (int k = 0; k < lane_count; k++) begin
        while (dec_received[k] < 4 * (m + 1))
          @(posedge clk);
        measure_commit(k, m, m, delay[k][m]);
      end
    end

    for (int k = 0; k < lane_count; k++) begin
      where = k == 3 ? "lane 3 (short arm)" : $sformatf("lane %0d", k);
      low = delay[k][0];
      high = delay[k][0];
      mean = 0.0;
      for (int m = 0; m < COMMIT_PHASES; m++) begin
        if (delay[k][m] < low)
          low = delay[k][m];
        if (delay[k][m] > high)
          high = delay[k][m];
        mean += delay[k][m] / real'(COMMIT_PHASES);
      end
      figure = int'($floor(mean + 0.001)) - COUNT_PATH_CYCLES;
      note($sformatf("%s: MB_COUNT %0.2f %0.2f %0.2f clk cycles after the final decision, commit in %0d", where,
                     delay[k][0], delay[k][1], delay[k][2], figure));
      if (high - low < 1.99 || high - low > 2.01 || mean - low < 0.99 || mean - low > 1.01)
        fail($sformatf("%s: the three final decisions did not meet three phases of hclk", where));
      else if (figure != commit_cycles)
        fail($sformatf("%s: final decision committed in %0d clk cycles, expected %0d", where, figure, commit_cycles));
    end

    wait_traffic_done(10000);
    read_counters(counts, drops);
    for (int k = 0; k < lane_count; k++)
      if (counts[k] != COMMIT_PHASES)
        fail($sformatf("MB_COUNT[%0d] is %0d, expected %0d", k, counts[k], COMMIT_PHASES));
    if (drops != 0)
      fail($sformatf("FIN_DROPS is %0d, expected 0", drops));
    check_idle_status("after the commit measurements");
  endtask

  // Sensor enable, codes, NEW, ALARM and temp_alarm
  task automatic test_sensor();
    logic [31:0] data;
    int reports;
    real enable_ns;
    watchdog_ns = 60000.0;
    phase_name = "sensor disabled";

    // Nothing on clk takes part in this run, so the main clock is parked to save simulation time
    wait_clk(4);
    clk_parked = 1'b1;
    bus_expect(ADDR_TSENS_CODE, 32'h0, "TSENS_CODE reset value");
    if (temp_alarm !== 1'b0)
      fail("temp_alarm high before any conversion");
    sensor_strict = 1'b1;
    sensor_enabled = 1'b0;
    poll_start();
    wait_sens(30);
    if (sensor_reports != 0)
      fail("sensor code with ENABLE clear");

    // Enable: the first code is 0x400 after the synchroniser and eight conversion cycles
    phase_name = "sensor enabled";
    poll_stop();
    bus_write(ADDR_TSENS_CTRL, 32'h1);
    enable_ns = $realtime;
    sensor_enabled = 1'b1;
    sensor_restart_allowed = 1'b1;
    poll_start();
    while (sensor_reports < 1)
      @(posedge hclk);
    if ($realtime - enable_ns < 9.0 * SENS_PERIOD_NS || $realtime - enable_ns > 20.0 * SENS_PERIOD_NS)
      fail($sformatf("first code %0.0f ns after ENABLE was set", $realtime - enable_ns));
    if (sensor_last != int'(SENSOR_FIRST_CODE))
      fail($sformatf("first code 0x%03h, expected 0x%03h", 12'(sensor_last), SENSOR_FIRST_CODE));

    // Up to the alarm
    phase_name = "sensor towards the alarm";
    while (sensor_last < int'(SENSOR_ALARM_CODE))
      @(posedge hclk);
    if (sensor_reports != 109)
      fail($sformatf("%0d codes up to 0x%03h, expected 109", sensor_reports, 12'(sensor_last)));
    wait_hclk(8);
    if (temp_alarm !== 1'b1)
      fail("temp_alarm low at code 0xC04");
    note($sformatf("%0d codes from 0x400 to 0x%03h, temp_alarm %0b", sensor_reports, 12'(sensor_last), temp_alarm));
    while (sensor_reports < 112)
      @(posedge hclk);

    // Disable: at most one more code, then none
    phase_name = "sensor disabled again";
    poll_stop();
    bus_write(ADDR_TSENS_CTRL, 32'h0);
    sensor_strict = 1'b1;
    poll_start();
    wait_sens(4);
    sensor_enabled = 1'b0;
    reports = sensor_reports;
    wait_sens(30);
    if (sensor_reports > reports)
      fail("sensor code more than four cycles after ENABLE was cleared");
    if (temp_alarm !== 1'b1)
      fail("temp_alarm must stay with the last code above the alarm level");

    // Enable again: a new run from 0x400 clears the alarm
    phase_name = "sensor restarted";
    poll_stop();
    sensor_restart_allowed = 1'b1;
    bus_write(ADDR_TSENS_CTRL, 32'h1);
    sensor_enabled = 1'b1;
    reports = sensor_reports;
    poll_start();
    while (sensor_reports < reports + 2)
      @(posedge hclk);
    poll_stop();
    if (temp_alarm !== 1'b0)
      fail("temp_alarm high after the run restarted at 0x400");
    bus_read(ADDR_TSENS_CODE, data);
    if (data[24])
      fail("TSENS_CODE.ALARM still set after the run restarted");
    note($sformatf("run restarted, TSENS_CODE 0x%08h, temp_alarm %0b", data, temp_alarm));
  endtask

  // A shape with no valid choice, junk beats, a long stall and the earliest final decisions
  task automatic test_edges();
    int first_mbs [LANES];
    bit found [LANES];
    watchdog_ns = 40000.0;
    for (int k = 0; k < lane_count; k++) begin
      found[k] = 1'b0;
      for (int i = 0; i < 4 * case_mbs[k]; i++)
        if (dec_mem[k*MAX_MBS*4+i][31:0] == 32'hFFFF_FFFF)
          found[k] = 1'b1;
      if (!found[k])
        fail($sformatf("case nodecision lane %0d holds no shape without a valid choice", k));
    end

    // Decisions held back until every lane has finished
    phase_name = "nodecision with a stall";
    source_mode = SOURCE_RANDOM;
    source_gap_percent = 10;
    source_junk_percent = 15;
    ready_mode = READY_STALL;
    final_delay_min = 1;
    final_delay_max = 1;
    while (beats_taken < case_beats[0] + case_beats[1] + case_beats[2] + case_beats[3])
      @(posedge clk);
    wait_clk(1500);
    if (!dec_valid)
      fail("no decision beat waiting after every lane has finished");
    mb_order.delete();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_traffic_done(20000);

    // Four lanes waiting together are served in round-robin order
    if (mb_order.size() != LANES)
      fail($sformatf("%0d MBs after the stall, expected %0d", mb_order.size(), LANES));
    else
      for (int i = 1; i < lane_count; i++)
        if (mb_order[i] != (mb_order[0] + i) % LANES)
          fail($sformatf("MBs after the stall served in lane order %0d %0d %0d %0d, not round-robin", mb_order[0],
                         mb_order[1], mb_order[2], mb_order[3]));
    if (junk_taken == 0)
      fail("no junk beat was offered");
    check_counters(no_base, 0);

    // Second case after a quiet rst_n: junk beats and final decisions one cycle after the fourth beat
    phase_name = "rst_n between cases";
    first_mbs = case_mbs;
    decisions_ignored = 1'b1;
    reset_request = 1'b1;
    while (rst_n !== 1'b0)
      @(posedge clk);
    load_case("short");
    reset_traffic_state();
    wait_clk(8);
    reset_request = 1'b0;
    while (rst_n !== 1'b1)
      @(posedge clk);
    decisions_ignored = 1'b0;
    bus_write(ADDR_CTRL, 32'h0);
    wait_status(0, 1'b1, 100, "STOPPED before the second case");
    write_lambda_table(1'b1, '0);
    bus_write(ADDR_CTRL, 32'h1);
    phase_name = "short with junk beats";
    source_mode = SOURCE_RANDOM;
    source_gap_percent = 5;
    source_junk_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    final_delay_min = 1;
    final_delay_max = 3;
    wait_traffic_done(20000);
    check_counters(first_mbs, 0);
    check_idle_status("after the edge cases");
  endtask

  // Sequencer
  // Each run has its own process, which keeps the code of one process small for the C++ compiler
  bit prologue_done = 1'b0;

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    for (int k = 0; k < lane_count; k++) begin
      case_mbs[k] = 0;
      case_beats[k] = 0;
    end
    reset_traffic_state();
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period_ns));
    fork
      sensor_poller();
    join_none
    set_seeds(test_name == "pslice" ? 11 : test_name == "bslice" ? 23 : test_name == "edges" ? 7 :
              test_name == "rare" ? 5 : test_name == "direct_edge" ? 29 : 1);

    // First case, λ table and RUN
    case (test_name)
      "workload", "rst_main", "rst_ahb", "commit": start_case("workload");
      "pslice", "bslice", "rare", "direct_line", "direct_edge": start_case(test_name);
      "burst", "rst_sens": start_case("short");
      "edges": start_case("nodecision");
      "sensor": bring_up();
      "ahb": ;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_bench();
      end
    endcase
    prologue_done = 1'b1;
  end

  task automatic await_prologue();
    while (!prologue_done)
      @(posedge clk);
  endtask

  initial begin : workload_run
    await_prologue();
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin : slice_run
    await_prologue();
    if (test_name == "pslice" || test_name == "bslice" || test_name == "rare" || test_name == "direct_edge") begin
      test_random_case(test_name);
      finish_bench();
    end
  end

  initial begin : direct_line_run
    await_prologue();
    if (test_name == "direct_line") begin
      test_direct_line();
      finish_bench();
    end
  end

  initial begin : burst_run
    await_prologue();
    if (test_name == "burst") begin
      test_burst();
      finish_bench();
    end
  end

  initial begin : reset_main_run
    await_prologue();
    if (test_name == "rst_main") begin
      test_reset_main();
      finish_bench();
    end
  end

  initial begin : reset_bus_run
    await_prologue();
    if (test_name == "rst_ahb") begin
      test_reset_bus();
      finish_bench();
    end
  end

  initial begin : reset_sensor_run
    await_prologue();
    if (test_name == "rst_sens") begin
      test_reset_sensor();
      finish_bench();
    end
  end

  initial begin : bus_run
    await_prologue();
    if (test_name == "ahb") begin
      test_bus();
      finish_bench();
    end
  end

  initial begin : commit_run
    await_prologue();
    if (test_name == "commit") begin
      test_commit();
      finish_bench();
    end
  end

  initial begin : sensor_run
    await_prologue();
    if (test_name == "sensor") begin
      test_sensor();
      finish_bench();
    end
  end

  initial begin : edges_run
    await_prologue();
    if (test_name == "edges") begin
      test_edges();
      finish_bench();
    end
  end

endmodule
