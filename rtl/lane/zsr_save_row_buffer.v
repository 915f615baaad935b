module zsr_save_row_buffer (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         write_valid,
  input  wire [3:0]   write_index,
  input  wire [255:0] write_data,
  input  wire [15:0]  read_select,
  output reg  [255:0] read_data
);

  wire [15:0]  row_clk;
  wire [4095:0] rows_flat;

  // one gated bank per row, since each row loads once per sixteen rows
  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : g_row
      localparam [3:0] ROW_INDEX = row;
      reg [255:0] row_data;

      zsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_valid && (write_index == ROW_INDEX)),
        .scan_en   (scan_en),
        .gated_clk (row_clk[row])
      );

      always @(posedge row_clk[row]) begin
        row_data <= write_data;
      end

      assign rows_flat[256*row +: 256] = row_data;
    end
  endgenerate

  // one-hot read select
  integer index;
  always @(*) begin
    read_data = 256'd0;
    for (index = 0; index < 16; index = index + 1) begin
      read_data = read_data | (rows_flat[256*index +: 256] & {256{read_select[index]}});
    end
  end

endmodule
