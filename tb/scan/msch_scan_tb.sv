`timescale 1ns/1ps

module msch_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;
  logic [1:0]   done;
  int           core_errors;
  int           apb_errors;

  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   req_ready;
  logic [7:0]   cmd_valid;
  logic [383:0] cmd_data;
  logic [511:0] cmd_mask;

  // The clk chains shift with pclk stopped, then the pclk chain with clk stopped, so a flop on the other clock
  // breaks its chain.
  initial begin
    while (done[0] !== 1'b1)
      #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
    while (done[1] !== 1'b1)
      #(SHIFT_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // functional inputs idle, resets released
  msch dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req_valid    (8'd0),
    .req_ready    (req_ready),
    .req_header   (512'd0),
    .req_mask     (512'd0),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (8'd0),
    .cmd_data     (cmd_data),
    .cmd_mask     (cmd_mask),
    .bank_blocked (128'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chains 0 to 17 on clk, 18 on pclk
  msch_scan_flush #(
    .CHAINS (18)
  ) u_core_flush (
    .clk      (clk),
    .scan_in  (scan_in[17:0]),
    .scan_out (scan_out[17:0]),
    .done     (done[0]),
    .errors   (core_errors)
  );

  msch_scan_flush #(
    .CHAINS (1),
    .FIRST  (18)
  ) u_apb_flush (
    .clk      (pclk),
    .scan_in  (scan_in[18]),
    .scan_out (scan_out[18]),
    .done     (done[1]),
    .errors   (apb_errors)
  );

  initial begin
    wait (&done);
    if (core_errors + apb_errors != 0)
      $error("SCAN FLUSH FAIL: %0d wrong bits", core_errors + apb_errors);
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
