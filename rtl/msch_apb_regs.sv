module msch_apb_regs
  import msch_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // no register has a field in bits 31:30
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        status_dirty,
  input  logic        status_request,

  output logic        reg_write,
  output logic [2:0]  reg_cap,
  output logic [15:0] reg_timeout,
  output logic [29:0] reg_timing0,
  output logic [29:0] reg_timing1
);

  localparam logic [11:0] ID_OFFSET      = 12'h000;
  localparam logic [11:0] CAP_OFFSET     = 12'h004;
  localparam logic [11:0] TIMEOUT_OFFSET = 12'h008;
  localparam logic [11:0] TIMING0_OFFSET = 12'h00c;
  localparam logic [11:0] TIMING1_OFFSET = 12'h010;
  localparam logic [11:0] STATUS_OFFSET  = 12'h014;

  // reset values, safe at 800 and 900 MHz
  localparam logic [2:0]  CAP_RESET     = 3'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [29:0] TIMING0_RESET = {6'd19, 6'd5, 6'd39, 6'd17, 6'd17};
  localparam logic [29:0] TIMING1_RESET = {6'd12, 6'd12, 6'd7, 6'd32, 6'd4};

  logic        access;
  logic        select_id;
  logic        select_cap;
  logic        select_timeout;
  logic        select_timing0;
  logic        select_timing1;
  logic        select_status;
  logic        writable;
  logic        error;
  logic [31:0] read_data;
  logic        cap_write;
  logic        timeout_write;
  logic        timing0_write;
  logic        timing1_write;
  logic        cap_clk;
  logic        timeout_clk;
  logic        timing0_clk;
  logic        timing1_clk;

  // ready follows the synchronized reset
  assign apb_pready = rst_n;

  // address decode
  assign select_id      = apb_paddr == ID_OFFSET;
  assign select_cap     = apb_paddr == CAP_OFFSET;
  assign select_timeout = apb_paddr == TIMEOUT_OFFSET;
  assign select_timing0 = apb_paddr == TIMING0_OFFSET;
  assign select_timing1 = apb_paddr == TIMING1_OFFSET;
  assign select_status  = apb_paddr == STATUS_OFFSET;
  assign writable       = select_cap | select_timeout | select_timing0 | select_timing1;
  assign error          = apb_pwrite ? !writable : !(writable | select_id | select_status);

  // register writes
  assign access        = apb_psel & apb_penable & rst_n;
  assign cap_write     = access & apb_pwrite & select_cap;
  assign timeout_write = access & apb_pwrite & select_timeout;
  assign timing0_write = access & apb_pwrite & select_timing0;
  assign timing1_write = access & apb_pwrite & select_timing1;
  assign reg_write     = cap_write | timeout_write | timing0_write | timing1_write;

  msch_clock_gate u_cap_gate (
    .clk         (pclk),
    .enable      (cap_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  msch_clock_gate u_timeout_gate (
    .clk         (pclk),
    .enable      (timeout_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  msch_clock_gate u_timing0_gate (
    .clk         (pclk),
    .enable      (timing0_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing0_clk)
  );

  msch_clock_gate u_timing1_gate (
    .clk         (pclk),
    .enable      (timing1_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing1_clk)
  );

  // a cap of 0 is stored as 1
  always_ff @(posedge cap_clk) begin
    if (!rst_n) begin
      reg_cap <= CAP_RESET;
    end else if (apb_pwdata[2:0] == 3'd0) begin
      reg_cap <= 3'd1;
    end else begin
      reg_cap <= apb_pwdata[2:0];
    end
  end

  // a timeout of 1 to 6 is stored as 7, the round trip of a drained report
  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      reg_timeout <= TIMEOUT_RESET;
    end else if (apb_pwdata[15:0] != 16'd0 && apb_pwdata[15:0] < 16'd7) begin
      reg_timeout <= 16'd7;
    end else begin
      reg_timeout <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge timing0_clk) begin
    if (!rst_n) begin
      reg_timing0 <= TIMING0_RESET;
    end else begin
      reg_timing0 <= apb_pwdata[29:0];
    end
  end

  // a tCCD of 0 to 2 is stored as 3, one burst on the x16 data bus
  always_ff @(posedge timing1_clk) begin
    if (!rst_n) begin
      reg_timing1 <= TIMING1_RESET;
    end else if (apb_pwdata[5:0] < 6'd3) begin
      reg_timing1 <= {apb_pwdata[29:6], 6'd3};
    end else begin
      reg_timing1 <= apb_pwdata[29:0];
    end
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    if (select_id) begin
      read_data = BLOCK_ID;
    end
    if (select_cap) begin
      read_data[2:0] = reg_cap;
    end
    if (select_timeout) begin
      read_data[15:0] = reg_timeout;
    end
    if (select_timing0) begin
      read_data[29:0] = reg_timing0;
    end
    if (select_timing1) begin
      read_data[29:0] = reg_timing1;
    end
    if (select_status) begin
      read_data[1:0] = {status_request, status_dirty};
    end
  end

  // Read data and error are registered in every selected cycle, reset or not, because the
  // 5 ns port budgets leave no room for a path from paddr to prdata. An access phase
  // therefore returns the state of the cycle before it.
  always_ff @(posedge pclk) begin
    apb_prdata  <= apb_psel ? read_data : 32'd0;
    apb_pslverr <= apb_psel & error;
  end

endmodule
