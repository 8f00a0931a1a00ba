module msch_intake
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4,
  localparam int SLOT_WIDTH = (ENTRIES > 4) ? 3 : 2,
  localparam int ADDRESS_WIDTH = (ENTRIES > 4) ? 7 : 6
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          reset_release,
  input  logic                          scan_en,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [63:0]                   req_header,
  input  logic [63:0]                   req_mask,

  input  logic [BANKS-1:0][ENTRIES-1:0] entry_free,

  output logic                          write_valid,
  output logic [3:0]                    write_bank,
  output logic [SLOT_WIDTH-1:0]         write_slot,
  output logic [ROW_WIDTH-1:0]          write_row,
  output logic [3:0]                    write_source,
  output logic                          write_is_write,

  output logic [ADDRESS_WIDTH-1:0]      sram_write_address,
  output logic [63:0]                   sram_header,
  output logic [63:0]                   sram_mask
);

  logic        head_valid;
  logic        tail_valid;
  logic [63:0] head_header;
  logic [63:0] head_mask;
  logic [63:0] tail_header;
  logic [63:0] tail_mask;

  logic        take;
  logic        head_leaves;
  logic        head_load;
  logic        tail_load;
  logic        head_valid_next;
  logic        tail_valid_next;

  // lowest free slot of the head's bank
  logic [ENTRIES-1:0] bank_free;
  logic               slot_found;

  always_comb begin
    bank_free  = entry_free[write_bank];
    slot_found = 1'b0;
    write_slot = '0;
    for (int s = ENTRIES - 1; s >= 0; s--) begin
      if (bank_free[s]) begin
        slot_found = 1'b1;
        write_slot = SLOT_WIDTH'(s);
      end
    end
  end

  assign write_bank     = head_header[BANK_LSB +: 4];
  assign write_row      = head_header[ROW_LSB +: ROW_WIDTH];
  assign write_source   = head_header[SOURCE_LSB +: 4];
  assign write_is_write = head_header[WRITE_BIT];
  assign write_valid    = head_valid & slot_found;

  assign sram_write_address = ADDRESS_WIDTH'(write_bank * ENTRIES) + ADDRESS_WIDTH'(write_slot);
  assign sram_header        = head_header;
  assign sram_mask          = head_mask;

  // two-entry buffer, head first
  always_comb begin
    take            = req_valid & req_ready;
    head_leaves     = write_valid;
    head_load       = (!head_valid | head_leaves) & (tail_valid | take);
    tail_load       = take & head_valid & !head_leaves;
    head_valid_next = (head_valid & !head_leaves) | tail_valid | take;
    tail_valid_next = (tail_valid & !head_leaves) | tail_load;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Ready falls a cycle ahead of the reset, so no request is taken at the edge at which the
  // buffer is cleared, and rises with the first cycle out of reset.
  always_ff @(posedge clk) begin
    if (!reset_release) begin
      req_ready <= 1'b0;
    end else if (!reset_n) begin
      req_ready <= 1'b1;
    end else begin
      req_ready <= !tail_valid_next;
    end
  end

  logic head_clk;
  logic tail_clk;

  msch_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  msch_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_header <= tail_valid ? tail_header : req_header;
    head_mask   <= tail_valid ? tail_mask : req_mask;
  end

  always_ff @(posedge tail_clk) begin
    tail_header <= req_header;
    tail_mask   <= req_mask;
  end

endmodule
