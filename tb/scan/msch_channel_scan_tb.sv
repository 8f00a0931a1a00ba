`timescale 1ns/1ps

module msch_channel_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         done;
  int           errors;

  logic         req_ready;
  logic         cmd_valid;
  logic [47:0]  cmd_data;
  logic [63:0]  cmd_mask;
  logic         batch_drained;
  logic         batch_drained_parity;
  logic [47:0]  batch_load_max;
  logic [111:0] batch_load_total;
  logic         batch_load_valid;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // functional inputs idle, reset released
  msch_channel dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .req_valid            (1'b0),
    .req_ready            (req_ready),
    .req_header           (64'd0),
    .req_mask             (64'd0),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (1'b0),
    .cmd_data             (cmd_data),
    .cmd_mask             (cmd_mask),
    .bank_blocked         (16'd0),
    .batch_mark           (1'b0),
    .batch_parity         (1'b0),
    .batch_rank           (64'd0),
    .batch_rank_valid     (1'b0),
    .batch_drained        (batch_drained),
    .batch_drained_parity (batch_drained_parity),
    .batch_load_max       (batch_load_max),
    .batch_load_total     (batch_load_total),
    .batch_load_valid     (batch_load_valid),
    .cfg_cap              (3'd4),
    .cfg_timing           (60'd0),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  msch_scan_flush #(
    .CHAINS (4)
  ) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors != 0)
      $error("SCAN FLUSH FAIL: %0d wrong bits", errors);
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
