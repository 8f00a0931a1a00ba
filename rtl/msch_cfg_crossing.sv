module msch_cfg_crossing (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic [2:0]  reg_cap,
  input  logic [15:0] reg_timeout,
  input  logic [29:0] reg_timing0,
  input  logic [29:0] reg_timing1,
  output logic        status_dirty,
  output logic        status_request,

  output logic        cfg_update,
  output logic [2:0]  cfg_cap,
  output logic [15:0] cfg_timeout,
  output logic [59:0] cfg_timing
);

  // core reset values, equal to the APB register reset values
  localparam logic [2:0]  CAP_RESET     = 3'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [59:0] TIMING_RESET  = {6'd12, 6'd12, 6'd7, 6'd32, 6'd4,
                                           6'd19, 6'd5, 6'd39, 6'd17, 6'd17};

  logic        dirty;
  logic        request;
  logic        acknowledge_sync;
  logic        full_request_sync;
  logic        busy;
  logic        start;
  logic        copy_clk;
  logic [2:0]  copy_cap;
  logic [15:0] copy_timeout;
  logic [59:0] copy_timing;

  logic        request_sync;
  logic        acknowledge;
  logic        full_request;
  logic        load;
  logic        shadow_clk;

  // pclk side
  msch_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  msch_sync #(
    .WIDTH (1)
  ) u_full_request_sync (
    .clk (pclk),
    .d   (full_request),
    .q   (full_request_sync)
  );

  assign busy  = request | acknowledge_sync;
  assign start = apb_rst_n & dirty & !busy;

  // The full-transfer request of the core only sets dirty while no transfer is in progress
  // and dirty is clear, so it never adds a second transfer behind one that already carries
  // the current registers.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      dirty   <= 1'b1;
      request <= 1'b0;
    end else begin
      if (reg_write | (full_request_sync & !busy & !dirty)) begin
        dirty <= 1'b1;
      end else if (start) begin
        dirty <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  assign status_dirty   = dirty;
  assign status_request = request;

  // transfer copy, no reset
  msch_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_cap     <= reg_cap;
    copy_timeout <= reg_timeout;
    copy_timing  <= {reg_timing1, reg_timing0};
  end

  // core side
  msch_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign load = request_sync & !acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge  <= 1'b0;
      full_request <= 1'b1;
    end else begin
      if (load) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (load) begin
        full_request <= 1'b0;
      end
    end
  end

  // core shadows
  msch_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      cfg_cap     <= CAP_RESET;
      cfg_timeout <= TIMEOUT_RESET;
      cfg_timing  <= TIMING_RESET;
    end else begin
      cfg_cap     <= copy_cap;
      cfg_timeout <= copy_timeout;
      cfg_timing  <= copy_timing;
    end
  end

  // column nodes load their configuration registers one cycle after the shadows change
  always_ff @(posedge clk) begin
    cfg_update <= load | !core_rst_n;
  end

endmodule
