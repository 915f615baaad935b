module zsr_apb_slave (
  input  wire        pclk,
  input  wire        prst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  // no register has a writable bit above bit 6
  input  wire [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         req,
  output wire [8:2]  hold_index,
  output reg  [6:0]  hold_wdata,
  output reg         hold_write,
  input  wire        ack,
  input  wire        core_up,
  input  wire [31:0] core_rdata
);

  localparam [31:0] ID_VALUE = 32'h5A535201;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] WAIT_ACK = 3'd2;
  localparam [2:0] DONE = 3'd3;

  reg [2:0]  state;
  reg [2:0]  down_count;
  reg        psel;
  reg        penable;
  reg [11:0] hold_addr;

  // handshake levels from the core
  wire ack_sync;
  wire core_up_sync;

  // both levels read as high until their real values have passed the
  // synchronizers. An APB side leaving reset then waits for ack to fall, and by
  // that time it also sees the real core state.
  zsr_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  zsr_sync2 #(.RESET_VALUE(1'b1)) u_core_up_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // bus input registers have no reset. They keep sampling while the APB side is
  // held in reset, so that a setup phase in the first cycle after presetn rises is
  // still seen when the synchronizer releases one or two cycles later.
  reg setup_before;

  always @(posedge pclk) begin
    psel <= apb_psel;
    penable <= apb_penable;
    setup_before <= psel & ~penable;
  end

  // address, data and direction have no reset, and they are only loaded while no
  // access is open, so they stay stable while the core side samples them.
  wire bus_open = (state == IDLE) | (state == DONE);

  always @(posedge pclk) begin
    if (bus_open) begin
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata[6:0];
      hold_write <= apb_pwrite;
    end
  end

  assign hold_index = hold_addr[8:2];

  // address decode
  wire aligned = hold_addr[1:0] == 2'b00;
  wire is_id = hold_addr == 12'h000;
  wire is_top_register = aligned & (hold_addr[11:6] == 6'd0) & (hold_addr[5:2] != 4'd0) & (hold_addr[5:2] != 4'd3) & (hold_addr[5:2] <= 4'd8);
  wire is_stream_register = aligned & (hold_addr[11:8] == 4'h1);
  wire is_core = is_top_register | is_stream_register;

  // an access phase is served only after its own setup phase, never one that
  // began before the reset.
  wire setup_seen = psel & (~penable | setup_before);

  always @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      down_count <= 3'd0;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        IDLE: begin
          down_count <= 3'd0;
          if (setup_seen) begin
            state <= DECODE;
          end
        end

        // an access that meets a core still in reset waits a few cycles before it
        // fails, so that an access just after the core reset ends is not refused
        // while the core state crosses.
        DECODE: begin
          if (is_id) begin
            apb_pready <= 1'b1;
            apb_prdata <= hold_write ? 32'd0 : ID_VALUE;
            state <= DONE;
          end else if (!is_core || (!core_up_sync && down_count == 3'd4)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= DONE;
          end else if (!core_up_sync) begin
            down_count <= down_count + 3'd1;
          end else if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_up_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
            state <= DONE;
          end else if (ack_sync) begin
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= hold_write ? 32'd0 : core_rdata;
            state <= DONE;
          end
        end

        // the bus view lags by a register, so wait for the access phase to end
        default: begin
          down_count <= 3'd0;
          if (!penable) begin
            state <= psel ? DECODE : IDLE;
          end
        end
      endcase
    end
  end

endmodule
