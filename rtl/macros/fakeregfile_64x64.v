module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:64-1];

  // read and write of one word at one edge is undefined in the macro
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // write clock check
  // The wrapper ties both clock pins to one clock, so a write that is not on a rising edge of the read clock means
  // the write clock was inverted or delayed on its way to the macro.
  realtime read_edge = 0.0;
  realtime write_edge = 0.0;
  reg write_pending = 1'b0;

  always @(posedge rclk)
    read_edge = $realtime;

  always @(posedge wclk) begin
    if (wen_in) begin
      write_edge = $realtime;
      write_pending = 1'b1;
    end
  end

  always @(negedge wclk) begin
    if (write_pending && write_edge != read_edge)
      $error("%m: word %0d written at %0t, off the rising edge of the read clock at %0t", waddr_in, write_edge, read_edge);
    write_pending = 1'b0;
  end

endmodule
