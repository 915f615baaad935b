module zsr_apb_core #(
  parameter SLOTS = 64
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                req,
  input  wire [8:2]          hold_index,
  input  wire [6:0]          hold_wdata,
  input  wire                hold_write,
  output reg                 ack,
  output reg                 core_up,
  output reg  [31:0]         rdata,

  input  wire [3:0]          queued,
  input  wire [3:0]          saves_in_flight,
  input  wire [3:0]          reloads_in_flight,
  input  wire [5:0]          error_set,
  output reg  [6:0]          lookup_slot,
  input  wire [SLOTS*12-1:0] counts,
  input  wire                select_save_pending,
  input  wire                select_reload_held,
  input  wire                cmd_done_valid,
  input  wire                cmd_done_op,
  output reg  [5:0]          st_reg_addr,
  input  wire [31:0]         st_reg_rd_data
);

  localparam [7:0] SLOT_LIMIT = SLOTS;

  localparam [2:0] INIT = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] EXEC = 3'd2;
  localparam [2:0] STREAM = 3'd3;
  localparam [2:0] ACKED = 3'd4;

  // request level from the APB side
  wire req_sync;

  zsr_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // access fields, stable while req is high
  reg [8:2]  addr;
  reg [6:0]  wdata;
  reg        write;

  reg [2:0]  state;
  reg [1:0]  wait_count;

  wire access = state == EXEC;
  wire [3:0] index = addr[5:2];
  wire error_write = access & ~addr[8] & write & (index == 4'd2);
  wire select_write = access & ~addr[8] & write & (index == 4'd4);

  // error bits, set wins over clear
  reg [5:0] error_bits;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 6'd0;
    end else begin
      error_bits <= (error_bits & ~(wdata[5:0] & {6{error_write}})) | error_set;
    end
  end

  // slot select and its status
  reg [6:0]  select_slot;
  reg [11:0] select_count;
  reg        select_in_range;

  wire [128*12-1:0] count_table = {{((128 - SLOTS) * 12){1'b0}}, counts};

  always @(posedge clk) begin
    if (!rst_n) begin
      select_slot <= 7'd0;
      lookup_slot <= 7'd0;
      select_count <= 12'd0;
      select_in_range <= 1'b0;
    end else begin
      if (select_write) begin
        select_slot <= wdata[6:0];
      end
      lookup_slot <= select_slot;
      select_count <= count_table[select_slot*12 +: 12];
      select_in_range <= {1'b0, select_slot} < SLOT_LIMIT;
    end
  end

  // completion counters
  wire [31:0] saves_done;
  wire [31:0] reloads_done;

  zsr_event_counter u_saves_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (cmd_done_valid & ~cmd_done_op),
    .count     (saves_done)
  );

  zsr_event_counter u_reloads_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (cmd_done_valid & cmd_done_op),
    .count     (reloads_done)
  );

  // read mux
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      4'd1: read_value = {20'd0, reloads_in_flight, saves_in_flight, queued};
      4'd2: read_value = {26'd0, error_bits};
      4'd4: read_value = {25'd0, select_slot};
      4'd5: read_value = select_in_range ? {14'd0, select_reload_held, select_save_pending, 4'd0, select_count} : 32'd0;
      4'd6: read_value = saves_done;
      4'd7: read_value = reloads_done;
      4'd8: read_value = {20'd0, 4'd12, SLOT_LIMIT};
      default: read_value = 32'd0;
    endcase
  end

  // handshake
  always @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      addr <= hold_index;
      wdata <= hold_wdata;
      write <= hold_write;
    end
  end

  // result register, loaded only in the cycle that raises ack
  wire answer_local = (state == EXEC) & ~addr[8];
  wire answer_stream = (state == STREAM) & (wait_count == 2'd2);

  always @(posedge clk) begin
    if (answer_local) begin
      rdata <= read_value;
    end else if (answer_stream) begin
      rdata <= st_reg_rd_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      wait_count <= 2'd0;
      ack <= 1'b0;
      core_up <= 1'b0;
      st_reg_addr <= 6'd0;
    end else begin
      case (state)
        // a request still high after reset belongs to an access that met the
        // reset. It is not performed and gets no ack, and core_up stays low until
        // req falls, so the APB side ends it with PSLVERR. An ack cut by the
        // reset may still be crossing and end the access with rdata, so rdata
        // keeps its value. The wait lets the synchronizer show the real level
        // first.
        INIT: begin
          if (wait_count != 2'd2) begin
            wait_count <= wait_count + 2'd1;
          end else if (!req_sync) begin
            core_up <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= EXEC;
          end
        end

        EXEC: begin
          if (addr[8]) begin
            st_reg_addr <= addr[7:2];
            wait_count <= 2'd0;
            state <= STREAM;
          end else begin
            ack <= 1'b1;
            state <= ACKED;
          end
        end

        // the stream unit answers two cycles after the address
        STREAM: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            ack <= 1'b1;
            state <= ACKED;
          end
        end

        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            core_up <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
