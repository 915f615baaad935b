module zsr_rob_ram (
  input  wire         clk,
  input  wire         write_enable,
  input  wire [6:0]   write_address,
  input  wire [255:0] write_data,
  input  wire         read_enable,
  input  wire [6:0]   read_address,
  output wire [255:0] read_data
);

  // four 64-bit macros side by side make one 256-bit entry
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .wdata_in  (write_data[64*m+63:64*m]),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data[64*m+63:64*m])
      );
    end
  endgenerate

endmodule
