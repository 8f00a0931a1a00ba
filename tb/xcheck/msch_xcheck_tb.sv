`timescale 1ns/1ps

module msch_xcheck_tb;

  localparam int WATCHDOG_CYCLES = 6000;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 32;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 600;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [511:0] req_header = '0;
  logic [511:0] req_mask = '0;
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready = '1;
  logic [383:0] cmd_data;
  logic [511:0] cmd_mask;
  logic [18:0]  scan_out;
  logic [31:0]  id_value;

  // core clock at the design file's period
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "xcheck: no core clock period (+period_ns=)");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(APB_PERIOD_NS / 4.0);
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  msch dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_header   (req_header),
    .req_mask     (req_mask),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cmd_mask     (cmd_mask),
    .bank_blocked (128'd0),
    .scan_en      (1'b0),
    .scan_in      (19'd0),
    .scan_out     (scan_out)
  );

  // unknown control outputs, and command data unknown while its valid is high
  int cycle = 0;
  int unknown = 0;
  int taken = 0;
  int columns = 0;
  int apb_errors = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= CHECK_FROM) begin
      if ($isunknown({req_ready, cmd_valid, apb_pready, apb_pslverr})) begin
        unknown++;
        if (unknown <= 10)
          $error("xcheck: cycle %0d: req_ready %b cmd_valid %b apb_pready %b apb_pslverr %b",
                 cycle, req_ready, cmd_valid, apb_pready, apb_pslverr);
      end
      for (int channel = 0; channel < 8; channel++) begin
        if (cmd_valid[channel] === 1'b1 && $isunknown({cmd_data[48*channel +: 48], cmd_mask[64*channel +: 64]})) begin
          unknown++;
          if (unknown <= 10)
            $error("xcheck: cycle %0d: channel %0d command %h mask %h", cycle, channel,
                   cmd_data[48*channel +: 48], cmd_mask[64*channel +: 64]);
        end
      end
    end
  end

  always @(posedge clk) begin
    taken += $countones(req_valid & req_ready);
    for (int channel = 0; channel < 8; channel++)
      if (cmd_valid[channel] === 1'b1 && cmd_ready[channel] === 1'b1 && cmd_data[48*channel+1] === 1'b1)
        columns++;
  end

  // one APB access, checked for its data and error response
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] read_expected, input bit error_expected);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    if (apb_pslverr !== error_expected || (!write && !error_expected && apb_prdata !== read_expected)) begin
      apb_errors++;
      $error("xcheck: APB %s at %h: data %h error %b, expected %h error %b", write ? "write" : "read", address,
             apb_prdata, apb_pslverr, read_expected, error_expected);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // one request: channel, bank, row, write, source
  task automatic request(input int channel, input int bank, input int row, input bit write, input int source);
    logic [63:0] header;
    header = '0;
    header[5:0] = 6'(bank + channel);
    header[9:6] = 4'(bank);
    header[27:10] = 18'(row);
    header[28] = write;
    header[47:32] = 16'(taken);
    header[51:48] = 4'(source);
    req_header[64*channel +: 64] = header;
    req_mask[64*channel +: 64] = {8{8'h0f}};
    req_valid[channel] = 1'b1;
    do
      @(posedge clk);
    while (req_ready[channel] !== 1'b1);
    @(negedge clk);
    req_valid[channel] = 1'b0;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("XCHECK FAIL: no end after %0d cycles", cycle);
    $finish;
  end

  // expected ID from the make target, one value for the RTL and the netlist run
  initial begin
    if (!$value$plusargs("id=%h", id_value))
      $fatal(1, "xcheck: no expected ID (+id=)");
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // registers: ID, an unmapped word, a timeout written and read back
    apb_access(1'b0, 12'h000, '0, id_value, 1'b0);
    apb_access(1'b0, 12'h040, '0, '0, 1'b1);
    apb_access(1'b1, 12'h008, 32'd512, '0, 1'b0);
    apb_access(1'b0, 12'h008, '0, 32'd512, 1'b0);

    // a few requests on four channels
    request(0, 0, 3, 1'b0, 1);
    request(0, 0, 3, 1'b1, 2);
    request(3, 4, 8, 1'b0, 3);
    request(5, 2, 1, 1'b1, 4);
    request(7, 9, 6, 1'b0, 5);
    request(7, 10, 6, 1'b0, 6);
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("xcheck: %0d cycles, %0d requests taken, %0d column commands, %0d unknown, %0d APB errors",
             cycle, taken, columns, unknown, apb_errors);
    if (taken != 6 || columns != 6)
      $error("xcheck: %0d requests and %0d column commands, expected 6 of each", taken, columns);
    if (unknown != 0 || apb_errors != 0 || taken != 6 || columns != 6)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
