// Four-state reset check: no control output of re_top is unknown once every reset has acted, and the
// registers with a reset value read that value, with no unknown bit, while every input stays idle
`timescale 1ns / 1ps

module re_reset_x_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic sens_rst_n = 1'b0;

  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [255:0] cand_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_data;
  logic         fin_valid = 1'b0;
  logic [47:0]  fin_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         temp_alarm;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  int errors = 0;
  bit skip_main_reset = 1'b0;

  always #0.5555 clk = ~clk;
  always #1.6665 hclk = ~hclk;
  always #20 sens_clk = ~sens_clk;

  re_top dut (.*);

  // Control outputs
  task automatic check_known(input string when);
    if ($isunknown(cand_ready)) begin
      $display("RESET_X FAIL %s: cand_ready is %b", when, cand_ready);
      errors++;
    end
    if ($isunknown(dec_valid)) begin
      $display("RESET_X FAIL %s: dec_valid is %b", when, dec_valid);
      errors++;
    end
    if ($isunknown(ahb_hreadyout)) begin
      $display("RESET_X FAIL %s: ahb_hreadyout is %b", when, ahb_hreadyout);
      errors++;
    end
    if ($isunknown(ahb_hresp)) begin
      $display("RESET_X FAIL %s: ahb_hresp is %b", when, ahb_hresp);
      errors++;
    end
    if ($isunknown(temp_alarm)) begin
      $display("RESET_X FAIL %s: temp_alarm is %b", when, temp_alarm);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("RESET_X FAIL %s: scan_out is %b", when, scan_out);
      errors++;
    end
  endtask

  // One AHB-Lite read: address phase at an hclk edge, data sampled in the middle of the data phase
  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data, output logic ready);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    ready = ahb_hreadyout;
  endtask

  // CTRL, FIN_DROPS, MB_COUNT[0..3] and TSENS_CTRL reset to 0 (interface specification, Registers)
  localparam int RESET_REGS = 7;

  function automatic logic [11:0] reset_addr(input int i);
    case (i)
      0: return 12'h000;
      1: return 12'h008;
      2: return 12'h010;
      3: return 12'h014;
      4: return 12'h018;
      5: return 12'h01C;
      default: return 12'h020;
    endcase
  endfunction

  function automatic string reset_name(input int i);
    case (i)
      0: return "CTRL";
      1: return "FIN_DROPS";
      2: return "MB_COUNT[0]";
      3: return "MB_COUNT[1]";
      4: return "MB_COUNT[2]";
      5: return "MB_COUNT[3]";
      default: return "TSENS_CTRL";
    endcase
  endfunction

  task automatic check_reset_values(input string when);
    logic [31:0] data;
    logic ready;
    for (int i = 0; i < RESET_REGS; i++) begin
      bus_read(reset_addr(i), data, ready);
      if (ready !== 1'b1 || $isunknown(data) || data != 32'h0) begin
        $display("RESET_X FAIL %s: %s reads %h with ahb_hreadyout %b, expected 00000000", when, reset_name(i), data,
                 ready);
        errors++;
      end
    end
  endtask

  initial begin
    // A bad input for the check itself: leave rst_n unasserted
    skip_main_reset = $test$plusargs("skip_main_reset");
    if (skip_main_reset) begin
      rst_n = 1'b1;
    end

    // Hold every reset for 200 ns, longer than four sens_clk cycles
    #200;
    check_known("during reset");
    rst_n = 1'b1;
    #5;
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    #3;
    sens_rst_n = 1'b1;

    // After release, with every input idle
    repeat (200) @(posedge clk);
    check_known("after reset");
    repeat (20) @(posedge sens_clk);
    check_known("after sensor clocks");
    check_reset_values("after reset");

    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL: %0d unknown control outputs or registers off their reset value", errors);
    end
    $finish;
  end

endmodule
