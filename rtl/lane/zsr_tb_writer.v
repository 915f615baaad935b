module zsr_tb_writer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  output wire         advance,
  input  wire         sample_valid,
  input  wire [255:0] sample_data,
  input  wire [8:0]   sample_address,
  input  wire         sample_last,
  output wire         tb_wr_valid,
  input  wire         tb_wr_ready,
  output wire [8:0]   tb_wr_addr,
  output wire [255:0] tb_wr_data,
  output wire         landed_valid
);

  // The decoder stops on the registered skid state rather than on
  // tb_wr_ready, so one row may arrive after the port stalls and waits here.
  reg         skid_valid;
  reg [255:0] skid_data;
  reg [8:0]   skid_address;
  reg         skid_last;

  reg         out_valid;
  reg [255:0] out_data;
  reg [8:0]   out_address;
  reg         out_last;
  reg         landed;

  wire        incoming = sample_valid && !skid_valid;
  wire        skid_clk;

  // Every row that moves on is copied here, so the skid state is ready in
  // the cycle the port stalls.
  zsr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (incoming),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_address <= 9'd0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      landed <= 1'b0;
    end else begin
      // the address changes only with a row, so it never shows an unloaded stage
      if (tb_wr_ready) begin
        out_valid <= skid_valid || incoming;
        if (skid_valid) begin
          out_address <= skid_address;
          out_last <= skid_last;
        end else if (incoming) begin
          out_address <= sample_address;
          out_last <= sample_last;
        end
      end else if (!out_valid && incoming) begin
        out_valid <= 1'b1;
        out_address <= sample_address;
        out_last <= sample_last;
      end
      skid_valid <= !tb_wr_ready && out_valid && (skid_valid || incoming);
      landed <= tb_wr_ready && out_valid && out_last;
    end
  end

  always @(posedge clk) begin
    if (tb_wr_ready) begin
      out_data <= skid_valid ? skid_data : sample_data;
    end else if (!out_valid) begin
      out_data <= sample_data;
    end
  end

  always @(posedge skid_clk) begin
    skid_data <= sample_data;
    skid_address <= sample_address;
    skid_last <= sample_last;
  end

  assign advance = !skid_valid;
  assign tb_wr_valid = out_valid;
  assign tb_wr_addr = out_address;
  assign tb_wr_data = out_data;
  assign landed_valid = landed;

endmodule
