module msch_mark_unit
  import msch_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          scan_en,

  input  logic                                          mark_apply,
  input  logic                                          mark_parity,
  input  logic [2:0]                                    cap,

  input  logic [BANKS-1:0][ENTRIES-1:0]                 entry_valid,
  input  logic [BANKS-1:0][ENTRIES-1:0]                 entry_mark,
  input  logic [BANKS-1:0][ENTRIES-1:0][3:0]            entry_source,
  input  logic [BANKS-1:0][ENTRIES-1:0][ENTRIES-1:0]    entry_older,

  output logic [BANKS-1:0][ENTRIES-1:0]                 mark_set,
  output logic                                          batch_parity,
  output logic                                          batch_drained,
  output logic                                          batch_drained_parity,
  output logic [SOURCES-1:0][2:0]                       batch_load_max,
  output logic [SOURCES-1:0][6:0]                       batch_load_total,
  output logic                                          batch_load_valid
);

  // older valid entries of the same source and bank, against the cap
  logic [BANKS-1:0][ENTRIES-1:0][2:0] ahead;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        ahead[b][e] = '0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            ahead[b][e] = ahead[b][e]
                        + {2'b0, entry_valid[b][f] & entry_older[b][f][e] & (entry_source[b][f] == entry_source[b][e])};
          end
        end
        mark_set[b][e] = entry_valid[b][e] & (ahead[b][e] < cap);
      end
    end
  end

  // batch parity and drained flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      batch_parity         <= 1'b0;
      batch_drained        <= 1'b1;
      batch_drained_parity <= 1'b0;
    end else begin
      if (mark_apply) begin
        batch_parity <= mark_parity;
      end
      batch_drained        <= !(|(entry_valid & entry_mark));
      batch_drained_parity <= batch_parity;
    end
  end

  // load report, counted from the marks as written
  logic                             count_stage;
  logic                             total_stage;
  logic                             count_clk;
  logic                             report_clk;
  logic [SOURCES-1:0][BANKS-1:0][2:0] bank_count;
  logic [SOURCES-1:0][2:0]          largest;
  logic [SOURCES-1:0][6:0]          total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_stage      <= 1'b0;
      total_stage      <= 1'b0;
      batch_load_valid <= 1'b0;
    end else begin
      count_stage      <= mark_apply;
      total_stage      <= count_stage;
      batch_load_valid <= total_stage;
    end
  end

  msch_clock_gate count_gate (
    .clk         (clk),
    .enable      (count_stage),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  logic [SOURCES-1:0][BANKS-1:0][2:0] bank_count_next;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count_next[source][b] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          bank_count_next[source][b] = bank_count_next[source][b]
                                     + {2'b0, entry_valid[b][e] & entry_mark[b][e] & (entry_source[b][e] == 4'(source))};
        end
      end
    end
  end

  always_ff @(posedge count_clk) begin
    bank_count <= bank_count_next;
  end

  // largest by a tree of pairs, total by one sum
  logic [SOURCES-1:0][7:0][2:0] largest_of_2;
  logic [SOURCES-1:0][3:0][2:0] largest_of_4;
  logic [SOURCES-1:0][1:0][2:0] largest_of_8;

  function automatic logic [2:0] larger(input logic [2:0] a, input logic [2:0] b);
    return (a > b) ? a : b;
  endfunction

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int k = 0; k < 8; k++) begin
        largest_of_2[source][k] = larger(bank_count[source][2*k], bank_count[source][2*k+1]);
      end
      for (int k = 0; k < 4; k++) begin
        largest_of_4[source][k] = larger(largest_of_2[source][2*k], largest_of_2[source][2*k+1]);
      end
      for (int k = 0; k < 2; k++) begin
        largest_of_8[source][k] = larger(largest_of_4[source][2*k], largest_of_4[source][2*k+1]);
      end
      largest[source] = larger(largest_of_8[source][0], largest_of_8[source][1]);

      total[source] = '0;
      for (int b = 0; b < BANKS; b++) begin
        total[source] = total[source] + 7'(bank_count[source][b]);
      end
    end
  end

  msch_clock_gate report_gate (
    .clk         (clk),
    .enable      (total_stage | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!reset_n) begin
      batch_load_max   <= '0;
      batch_load_total <= '0;
    end else begin
      batch_load_max   <= largest;
      batch_load_total <= total;
    end
  end

endmodule
