module msch_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  bit busy = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // setup phase from the next rising edge, then access phases until ready
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int waits);
    while (busy)
      @(posedge pclk);
    busy = 1;
    waits = 0;

    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;

    @(posedge pclk);
    penable <= 1'b1;

    // outputs have settled by mid-cycle; the transfer completes at the next rising edge
    forever begin
      @(negedge pclk);
      read_data = prdata;
      error = pslverr;
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 1000)
        break;
    end

    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    busy = 0;
  endtask

endmodule
