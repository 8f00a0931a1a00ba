module msch_sram_1r1w #(
  parameter int DEPTH = 64,
  localparam int ADDRESS_WIDTH = (DEPTH > 64) ? 7 : 6
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask
);

  if (DEPTH == 64) begin : g_depth64
    fakeregfile_64x64 macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (DEPTH == 128) begin : g_depth128
    fakeregfile_128x64 macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end

endmodule
