module msch_bank_timers
  import msch_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              stall,
  input  logic [BANKS-1:0]                  pick,
  input  logic [BANKS-1:0][1:0]             command,
  input  logic [9:0][TIMING_WIDTH-1:0]      load_value,
  input  logic [9:0]                        load_zero,
  output logic [BANKS-1:0]                  act_ready,
  output logic [BANKS-1:0]                  col_ready,
  output logic [BANKS-1:0]                  pre_ready,
  output logic                              rrd_ready,
  output logic                              faw_ready,
  output logic                              ccd_ready,
  output logic                              rd_ready,
  output logic                              wr_ready
);

  // every counter keeps a flag that is set exactly when it is zero
  logic [BANKS-1:0][TIMING_WIDTH-1:0] act_wait;
  logic [BANKS-1:0][TIMING_WIDTH-1:0] col_wait;
  logic [BANKS-1:0][TIMING_WIDTH-1:0] pre_wait;
  logic [TIMING_WIDTH-1:0]            rrd_wait;
  logic [3:0][TIMING_WIDTH-1:0]       faw_wait;
  logic [3:0]                         faw_zero;
  logic [1:0]                         faw_pointer;
  logic [TIMING_WIDTH-1:0]            ccd_wait;
  logic [TIMING_WIDTH-1:0]            rd_wait;
  logic [TIMING_WIDTH-1:0]            wr_wait;

  logic [BANKS-1:0] pick_act;
  logic [BANKS-1:0] pick_pre;
  logic [BANKS-1:0] pick_rd;
  logic [BANKS-1:0] pick_wr;
  logic             any_act;
  logic             any_rd;
  logic             any_wr;

  // every counter holds in a stalled cycle, so the pick before the stall is enough
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick_act[b] = pick[b] & (command[b] == CMD_ACT);
      pick_pre[b] = pick[b] & (command[b] == CMD_PRE);
      pick_rd[b]  = pick[b] & (command[b] == CMD_RD);
      pick_wr[b]  = pick[b] & (command[b] == CMD_WR);
    end
    any_act = |pick_act;
    any_rd  = |pick_rd;
    any_wr  = |pick_wr;
  end

  function automatic logic [TIMING_WIDTH-1:0] count_down(input logic [TIMING_WIDTH-1:0] value, input logic zero);
    return zero ? value : value - 1'b1;
  endfunction

  function automatic logic [TIMING_WIDTH-1:0] larger(input logic [TIMING_WIDTH-1:0] a, input logic [TIMING_WIDTH-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // bank counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_wait  <= '0;
      col_wait  <= '0;
      pre_wait  <= {BANKS{6'd63}};
      act_ready <= '1;
      col_ready <= '1;
      pre_ready <= '0;
    end else if (!stall) begin
      for (int b = 0; b < BANKS; b++) begin
        if (pick_pre[b]) begin
          act_wait[b]  <= load_value[T_RP];
          act_ready[b] <= load_zero[T_RP];
        end else begin
          act_wait[b]  <= count_down(act_wait[b], act_ready[b]);
          act_ready[b] <= act_wait[b] <= 6'd1;
        end

        if (pick_act[b]) begin
          col_wait[b]  <= load_value[T_RCD];
          col_ready[b] <= load_zero[T_RCD];
        end else begin
          col_wait[b]  <= count_down(col_wait[b], col_ready[b]);
          col_ready[b] <= col_wait[b] <= 6'd1;
        end

        if (pick_act[b]) begin
          pre_wait[b]  <= load_value[T_RAS];
          pre_ready[b] <= load_zero[T_RAS];
        end else if (pick_rd[b]) begin
          pre_wait[b]  <= larger(count_down(pre_wait[b], pre_ready[b]), load_value[T_RTP]);
          pre_ready[b] <= (pre_wait[b] <= 6'd1) & load_zero[T_RTP];
        end else if (pick_wr[b]) begin
          pre_wait[b]  <= larger(count_down(pre_wait[b], pre_ready[b]), load_value[T_WR]);
          pre_ready[b] <= (pre_wait[b] <= 6'd1) & load_zero[T_WR];
        end else begin
          pre_wait[b]  <= count_down(pre_wait[b], pre_ready[b]);
          pre_ready[b] <= pre_wait[b] <= 6'd1;
        end
      end
    end
  end

  // channel counters; rrd_wait starts at 63, so no ACT leaves within 63 cycles of a reset and no channel spacing
  // from a command before the reset is cut short (every column command follows an ACT of its bank)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rrd_wait    <= 6'd63;
      rrd_ready   <= 1'b0;
      faw_wait    <= '0;
      faw_zero    <= '1;
      faw_pointer <= '0;
      ccd_wait    <= '0;
      ccd_ready   <= 1'b1;
      rd_wait     <= '0;
      rd_ready    <= 1'b1;
      wr_wait     <= '0;
      wr_ready    <= 1'b1;
    end else if (!stall) begin
      if (any_act) begin
        rrd_wait  <= load_value[T_RRD];
        rrd_ready <= load_zero[T_RRD];
      end else begin
        rrd_wait  <= count_down(rrd_wait, rrd_ready);
        rrd_ready <= rrd_wait <= 6'd1;
      end

      for (int k = 0; k < 4; k++) begin
        if (any_act && faw_pointer == 2'(k)) begin
          faw_wait[k] <= load_value[T_FAW];
          faw_zero[k] <= load_zero[T_FAW];
        end else begin
          faw_wait[k] <= count_down(faw_wait[k], faw_zero[k]);
          faw_zero[k] <= faw_wait[k] <= 6'd1;
        end
      end
      if (any_act) begin
        faw_pointer <= faw_pointer + 1'b1;
      end

      if (any_rd || any_wr) begin
        ccd_wait  <= load_value[T_CCD];
        ccd_ready <= load_zero[T_CCD];
      end else begin
        ccd_wait  <= count_down(ccd_wait, ccd_ready);
        ccd_ready <= ccd_wait <= 6'd1;
      end

      // a later WR with a smaller tWTR must not cut short an earlier WR's wait
      if (any_wr) begin
        rd_wait  <= larger(count_down(rd_wait, rd_ready), load_value[T_WTR]);
        rd_ready <= (rd_wait <= 6'd1) & load_zero[T_WTR];
      end else begin
        rd_wait  <= count_down(rd_wait, rd_ready);
        rd_ready <= rd_wait <= 6'd1;
      end

      if (any_rd) begin
        wr_wait  <= larger(count_down(wr_wait, wr_ready), load_value[T_RTW]);
        wr_ready <= (wr_wait <= 6'd1) & load_zero[T_RTW];
      end else begin
        wr_wait  <= count_down(wr_wait, wr_ready);
        wr_ready <= wr_wait <= 6'd1;
      end
    end
  end

  assign faw_ready = faw_zero[faw_pointer];

endmodule
