`timescale 1ns/1ps

module zsr_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int    failures;
  string first_failure;
  int    accesses;
  int    back_to_back_accesses;
  // set while an access is in its access phase, for tests that cut it
  logic  access_phase;

  initial begin
    failures = 0;
    low_edges = 0;
    accesses = 0;
    back_to_back_accesses = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    access_phase = 1'b0;
  end

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 20)
      $display("[%0t] ERROR apb: %s", $time, text);
  endfunction

  // the bus master shares presetn with the slave, so a reset ends its access at once
  always @(negedge presetn) begin
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // the slave's flops reset on the first edge, so the check starts on the second
  int low_edges;

  always @(posedge pclk) begin
    if (presetn)
      low_edges <= 0;
    else begin
      low_edges <= low_edges + 1;
      if (low_edges >= 1 && (pready || pslverr))
        fail("PREADY or PSLVERR high while PRESETn is low");
    end
  end

  // the edge on which the last access ended, for a setup phase directly behind it
  realtime last_end;

  initial last_end = -1.0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic back_to_back, output logic [31:0] rdata, output logic error,
                        output logic aborted);
    int waits;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    accesses++;

    // setup phase, on the edge that ended the last access when back to back
    if (back_to_back && last_end == $realtime)
      back_to_back_accesses++;
    else
      @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;

    // access phase
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    penable <= 1'b1;
    access_phase = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        access_phase = 1'b0;
        return;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits == 400) begin
        fail($sformatf("access to %h gets no PREADY in 400 cycles", address));
        break;
      end
    end
    access_phase = 1'b0;
    last_end = $realtime;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
