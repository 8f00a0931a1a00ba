`timescale 1ns/1ps

module msch_channel_xcheck_tb;

  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int REQUESTS = 8;
  localparam logic [59:0] TIMING_RESET = {6'd12, 6'd12, 6'd7, 6'd32, 6'd4, 6'd19, 6'd5, 6'd39, 6'd17, 6'd17};
  localparam logic [63:0] RANK_IDENTITY = 64'hfedcba9876543210;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [63:0]  req_header = '0;
  logic [63:0]  req_mask = '0;
  logic         cmd_valid;
  logic         cmd_ready = 1'b1;
  logic [47:0]  cmd_data;
  logic [63:0]  cmd_mask;
  logic [15:0]  bank_blocked = '0;
  logic         batch_mark = 1'b0;
  logic         batch_parity = 1'b0;
  logic [63:0]  batch_rank = RANK_IDENTITY;
  logic         batch_rank_valid = 1'b0;
  logic         batch_drained;
  logic         batch_drained_parity;
  logic [47:0]  batch_load_max;
  logic [111:0] batch_load_total;
  logic         batch_load_valid;
  logic [3:0]   scan_out;

  // core clock at the design file's period
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "xcheck: no core clock period (+period_ns=)");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  msch_channel dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_header           (req_header),
    .req_mask             (req_mask),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .cmd_mask             (cmd_mask),
    .bank_blocked         (bank_blocked),
    .batch_mark           (batch_mark),
    .batch_parity         (batch_parity),
    .batch_rank           (batch_rank),
    .batch_rank_valid     (batch_rank_valid),
    .batch_drained        (batch_drained),
    .batch_drained_parity (batch_drained_parity),
    .batch_load_max       (batch_load_max),
    .batch_load_total     (batch_load_total),
    .batch_load_valid     (batch_load_valid),
    .cfg_cap              (3'd4),
    .cfg_timing           (TIMING_RESET),
    .scan_en              (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  // unknown control outputs, and data unknown while its valid is high
  int cycle = 0;
  int unknown = 0;
  int taken = 0;
  int columns = 0;
  int reports = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= CHECK_FROM) begin
      if ($isunknown({req_ready, cmd_valid, batch_drained, batch_drained_parity, batch_load_valid}) ||
          (cmd_valid === 1'b1 && $isunknown({cmd_data, cmd_mask})) ||
          (batch_load_valid === 1'b1 && $isunknown({batch_load_max, batch_load_total}))) begin
        unknown++;
        if (unknown <= 10)
          $error("xcheck: cycle %0d: req_ready %b cmd_valid %b batch_drained %b/%b batch_load_valid %b",
                 cycle, req_ready, cmd_valid, batch_drained, batch_drained_parity, batch_load_valid);
      end
    end
  end

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready === 1'b1)
      taken++;
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_data[1] === 1'b1)
      columns++;
    if (batch_load_valid === 1'b1)
      reports++;
  end

  // requests: bank, row, write, source
  task automatic request(input int bank, input int row, input bit write, input int source);
    req_header = '0;
    req_header[5:0] = 6'(bank * 3);
    req_header[9:6] = 4'(bank);
    req_header[27:10] = 18'(row);
    req_header[28] = write;
    req_header[47:32] = 16'(taken);
    req_header[51:48] = 4'(source);
    req_mask = {8{8'(8'h11 << (taken % 4))}};
    req_valid = 1'b1;
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("XCHECK FAIL: no end after %0d cycles", cycle);
    $finish;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // a few requests, then a batch and a rank order
    request(0, 5, 1'b0, 1);
    request(0, 5, 1'b1, 2);
    request(1, 9, 1'b0, 3);
    request(2, 7, 1'b1, 1);
    request(0, 6, 1'b0, 4);
    request(3, 2, 1'b0, 5);
    request(1, 9, 1'b1, 3);
    request(5, 1, 1'b0, 6);
    batch_mark = 1'b1;
    batch_parity = 1'b1;
    @(negedge clk);
    batch_mark = 1'b0;
    repeat (20) @(negedge clk);
    batch_rank = 64'h0123456789abcdef;
    batch_rank_valid = 1'b1;
    @(negedge clk);
    batch_rank_valid = 1'b0;
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("xcheck: %0d cycles, %0d requests taken, %0d column commands, %0d load reports, %0d unknown",
             cycle, taken, columns, reports, unknown);
    if (taken != REQUESTS || columns != REQUESTS)
      $error("xcheck: %0d requests and %0d column commands, expected %0d of each", taken, columns, REQUESTS);
    if (reports == 0)
      $error("xcheck: no load report");
    if (unknown != 0 || taken != REQUESTS || columns != REQUESTS || reports == 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
