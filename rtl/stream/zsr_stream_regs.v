module zsr_stream_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [5:0]  reg_addr,
  output wire [31:0] reg_rd_data,
  input  wire [3:0]  saves_in_unit,
  input  wire [2:0]  reloads_in_unit,
  input  wire [7:0]  rob_entries,
  input  wire        save_done,
  input  wire [7:0]  save_beats,
  input  wire        reload_done,
  input  wire [7:0]  reload_beats
);

  reg [5:0]  addr;
  reg [31:0] read_data;
  reg [7:0]  last_save_beats;
  reg [7:0]  last_reload_beats;

  assign reg_rd_data = read_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_save_beats <= 8'd0;
      last_reload_beats <= 8'd0;
    end else begin
      if (save_done)
        last_save_beats <= save_beats;
      if (reload_done)
        last_reload_beats <= reload_beats;
    end
  end

  // read mux, word address from 0x100
  always @(posedge clk) begin
    if (!rst_n) begin
      addr <= 6'd0;
      read_data <= 32'd0;
    end else begin
      addr <= reg_addr;
      case (addr)
        6'd0: read_data <= {16'd0, rob_entries, 1'b0, reloads_in_unit, saves_in_unit};
        6'd1: read_data <= {24'd0, last_save_beats};
        6'd2: read_data <= {24'd0, last_reload_beats};
        default: read_data <= 32'd0;
      endcase
    end
  end

endmodule
