module msch_batch_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  column_drained,
  input  logic [3:0]  column_parity,
  input  logic [15:0] timeout,

  output logic        middle_rst_n,
  output logic        mark,
  output logic        parity
);

  logic [2:0]  rst_retimed_n;
  logic        drained;
  logic        drained_parity;
  logic [15:0] count;
  logic        drained_start;
  logic        timeout_start;
  logic        start;

  // Three retime flops, so the controller leaves reset in the same cycle as the partitions
  // behind their column flop and their own two flops. The middle enters reset with the first
  // flop, in the same cycle as the column nodes, because a mark or rank order sent in the
  // cycles before would otherwise pass the columns after a short reset and reach the
  // partitions as they leave theirs.
  always_ff @(posedge clk) begin
    rst_retimed_n <= {rst_retimed_n[1:0], rst_n};
  end

  assign middle_rst_n = &rst_retimed_n;

  // drained over the block
  always_ff @(posedge clk) begin
    if (!middle_rst_n) begin
      drained        <= 1'b0;
      drained_parity <= 1'b0;
    end else begin
      drained        <= (&column_drained) & ((&column_parity) | !(|column_parity));
      drained_parity <= column_parity[0];
    end
  end

  // new-batch decision
  // A drained flag that answers a mark reaches the decision seven cycles after the mark pulse at the
  // earliest. Flags seen before that are from an older batch, and after a short timeout they can carry
  // the current parity again, so they are ignored.
  localparam logic [15:0] ROUND_TRIP = 16'd7;

  assign drained_start = drained & (drained_parity == parity) & (count >= ROUND_TRIP);
  assign timeout_start = (timeout != 16'd0) & (count >= timeout);
  assign start         = drained_start | timeout_start;

  // The count is 1 in the cycle of the mark pulse, so marks started by the timeout alone
  // are exactly timeout cycles apart. It stops at its maximum.
  always_ff @(posedge clk) begin
    if (!middle_rst_n) begin
      mark   <= 1'b0;
      parity <= 1'b0;
      count  <= 16'd1;
    end else begin
      mark <= start;
      if (start) begin
        parity <= !parity;
        count  <= 16'd1;
      end else if (count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end
  end

endmodule
