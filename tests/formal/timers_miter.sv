// Miter of the bank timers and a changed copy of them (msch_bank_timers_changed). Both take the same picks and
// stalls, and the counter loads from one input register written as the partition writes it (section "counters load
// a parameter minus one" of msch_channel): a parameter p loads p - 1, or 0 for a p of 0, with its zero flag set for
// a p of 0 or 1. Every register starts at zero and reset_n is low in the first cycle, as after every reset of the
// partition. The proof passes when no output of the two copies ever differs.
module timers_miter
  import msch_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  stall,
  input  logic [BANKS-1:0]      pick,
  input  logic [BANKS-1:0][1:0] command,
  input  logic [59:0]           cfg_timing
);

  logic [9:0][TIMING_WIDTH-1:0] load_value;
  logic [9:0]                   load_zero;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      load_value[k] <= (cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] == '0) ? '0
                     : cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] - 1'b1;
      load_zero[k]  <= cfg_timing[TIMING_WIDTH*k +: TIMING_WIDTH] <= 6'd1;
    end
  end

  localparam int OUT_WIDTH = 3 * BANKS + 5;

  logic [OUT_WIDTH-1:0] outputs [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic [BANKS-1:0] act_ready;
    logic [BANKS-1:0] col_ready;
    logic [BANKS-1:0] pre_ready;
    logic             rrd_ready;
    logic             faw_ready;
    logic             ccd_ready;
    logic             rd_ready;
    logic             wr_ready;

    if (c == 0) begin : g_timers
      msch_bank_timers u_timers (.*);
    end else begin : g_changed
      msch_bank_timers_changed u_timers (.*);
    end

    assign outputs[c] = {act_ready, col_ready, pre_ready, rrd_ready, faw_ready, ccd_ready, rd_ready, wr_ready};
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assert (outputs[0] == outputs[1]);
  end

endmodule
