// Probe of the configuration's return after a core reset (specification, section Configuration, rst_n alone).
// Random core resets of 2 to 400 clk edges, with APB writes before and during them and, in some rounds, after
// them. For each reset it measures the time from rst_n rising at the block's port to the first clk edge from which
// the column nodes' configuration outputs, the partitions' configuration inputs, and the batch controller's
// TIMEOUT hold the values of the APB registers for the rest of the round, and fails where a round with no write
// after the rise takes longer than +bound_pclk= pclk cycles (12 by default).
// make config-reset-probe runs it on the variant's RTL; config-reset-probe-fails with a bound of 4 pclk cycles,
// which it must miss.
`timescale 1ns/1ps
module config_reset_probe;
  real period_ns;
  int rounds;
  int seed;
  int bound_pclk;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "PROBE FAIL: no core clock period (+period_ns=)");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]   req_ready;
  logic [7:0]   cmd_valid;
  logic [383:0] cmd_data;
  logic [511:0] cmd_mask;
  logic [18:0]  scan_out;

  msch dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .req_valid(8'h00), .req_ready(req_ready), .req_header('0), .req_mask('0),
    .cmd_valid(cmd_valid), .cmd_ready(8'hff), .cmd_data(cmd_data), .cmd_mask(cmd_mask),
    .bank_blocked('0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  msch_apb_master apb (
    .pclk(pclk), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite), .paddr(apb_paddr),
    .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr)
  );

  logic [31:0] random_state;
  function automatic int draw(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // every configuration that the core hands on equals the APB registers
  function automatic bit settled();
    logic [59:0] timing;
    timing = {dut.u_apb_regs.reg_timing1, dut.u_apb_regs.reg_timing0};
    if (dut.cfg_timeout !== dut.u_apb_regs.reg_timeout)
      return 0;
    for (int k = 0; k < 4; k++)
      if (dut.column_cap[k] !== dut.u_apb_regs.reg_cap || dut.column_timing[k] !== timing)
        return 0;
    return 1;
  endfunction

  task automatic random_write();
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    int waits;
    logic [11:0] address;
    address = 12'(4 * (1 + draw(4)));
    data = {draw(65536), draw(65536)};
    apb.transfer(1, address, data, read_data, error, waits);
  endtask

  real rise_time;
  real settle_time;
  bit watching = 0;
  bit write_after = 0;

  always @(posedge clk) begin
    if (watching) begin
      if (!settled())
        settle_time = -1.0;
      else if (settle_time < 0.0)
        settle_time = $realtime;
    end
  end

  initial begin
    real worst_pclk;
    real worst_after_pclk;
    int misses;
    int measured;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("bound_pclk=%d", bound_pclk))
      bound_pclk = 12;
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h1;
    worst_pclk = 0.0;
    worst_after_pclk = 0.0;
    misses = 0;
    measured = 0;

    fork
      repeat (16) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    @(posedge pclk);
    presetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);

    for (int round = 0; round < rounds; round++) begin
      int length;
      int gap;
      real taken;
      length = (draw(4) == 0) ? 2 + draw(398) : 2 + draw(30);
      write_after = draw(4) == 0;

      // writes before the reset
      repeat (draw(3)) random_write();
      repeat (draw(40)) @(posedge clk);

      // the reset, with a write in it in every other round
      @(posedge clk);
      rst_n <= 1'b0;
      fork
        begin
          repeat (length) @(posedge clk);
          rst_n <= 1'b1;
        end
        begin
          if (draw(2) == 0 && length > 24) begin
            repeat (draw(length - 24)) @(posedge clk);
            random_write();
          end
        end
      join
      rise_time = $realtime;
      settle_time = -1.0;
      watching = 1;
      if (write_after) begin
        repeat (draw(120)) @(posedge clk);
        random_write();
      end
      repeat (400) @(posedge clk);
      watching = 0;
      if (settle_time < 0.0) begin
        $display("PROBE FAIL: round %0d, reset of %0d edges: configuration not settled after 400 cycles", round,
                 length);
        misses++;
        continue;
      end
      taken = (settle_time - rise_time) / 10.0;
      if (write_after) begin
        if (taken > worst_after_pclk)
          worst_after_pclk = taken;
      end else begin
        measured++;
        if (taken > worst_pclk)
          worst_pclk = taken;
        if (taken > bound_pclk) begin
          $display("PROBE FAIL: round %0d, reset of %0d edges: settled %.2f pclk cycles after rst_n rose", round,
                   length, taken);
          misses++;
        end
      end
    end
    $display("probe: %0d rounds, %0d without a write after the rise, worst %.2f pclk cycles (%.1f clk) after rst_n rose; with a write after it, worst %.2f",
             rounds, measured, worst_pclk, worst_pclk * 10.0 / period_ns, worst_after_pclk);
    if (misses == 0 && measured > 0)
      $display("PROBE PASS");
    else
      $fatal(1, "PROBE FAIL: %0d misses", misses);
    $finish;
  end
endmodule
