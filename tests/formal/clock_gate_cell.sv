// Function of the kit's integrated clock gate for the proofs: a latch, open while CLK is low, holds ENA or SE, and
// GCLK is CLK gated by it. The proofs read this in place of the kit's simulation model.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
