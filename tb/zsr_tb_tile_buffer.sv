`timescale 1ns/1ps

module zsr_tb_tile_buffer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        rd_req_valid,
  output logic [3:0]        rd_req_ready,
  input  logic [3:0][8:0]   rd_req_addr,
  output logic [3:0]        rd_valid,
  input  logic [3:0]        rd_ready,
  output logic [3:0][255:0] rd_data,
  input  logic [3:0]        wr_valid,
  output logic [3:0]        wr_ready,
  input  logic [3:0][8:0]   wr_addr,
  input  logic [3:0][255:0] wr_data,

  input  int                rd_req_ready_percent,
  input  logic [3:0]        rd_req_hold,
  input  int                wr_ready_percent,
  input  int                rd_delay_min,
  input  int                rd_delay_max
);

  typedef struct {
    logic [255:0] data;
    longint       due;
  } read_t;

  logic [255:0] data [4][512];

  read_t  read_queue [4][$];
  longint cycle;
  int     failures;
  string  first_failure;

  logic [3:0]        req_held;
  logic [3:0][8:0]   req_held_addr;
  logic [3:0]        wr_held;
  logic [3:0][8:0]   wr_held_addr;
  logic [3:0][255:0] wr_held_data;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 20)
      $display("[%0t] ERROR tile buffer: %s", $time, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick_delay();
    if (rd_delay_max <= rd_delay_min)
      return rd_delay_min;
    return rd_delay_min + ($urandom % (rd_delay_max - rd_delay_min + 1));
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      for (int q = 0; q < 4; q++)
        read_queue[q].delete();
      rd_req_ready <= '0;
      rd_valid <= '0;
      wr_ready <= '0;
      req_held <= '0;
      wr_held <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        logic valid_next;

        // a request or write left waiting must stay as it was
        if (req_held[q] && (!rd_req_valid[q] || rd_req_addr[q] != req_held_addr[q]))
          fail($sformatf("quadrant %0d read request withdrawn or changed before ready", q));
        if (wr_held[q] && (!wr_valid[q] || wr_addr[q] != wr_held_addr[q] || wr_data[q] != wr_held_data[q]))
          fail($sformatf("quadrant %0d write withdrawn or changed before ready", q));
        req_held[q] <= rd_req_valid[q] && !rd_req_ready[q];
        req_held_addr[q] <= rd_req_addr[q];
        wr_held[q] <= wr_valid[q] && !wr_ready[q];
        wr_held_addr[q] <= wr_addr[q];
        wr_held_data[q] <= wr_data[q];

        // write port
        if (wr_valid[q] && wr_ready[q])
          data[q][wr_addr[q]] = wr_data[q];

        // read data, in request order
        valid_next = rd_valid[q];
        if (rd_valid[q] && rd_ready[q])
          valid_next = 1'b0;
        if (rd_req_valid[q] && rd_req_ready[q])
          read_queue[q].push_back('{data[q][rd_req_addr[q]], cycle + pick_delay()});
        if (!valid_next && read_queue[q].size() > 0 && read_queue[q][0].due <= cycle + 1) begin
          rd_data[q] <= read_queue[q][0].data;
          read_queue[q].pop_front();
          valid_next = 1'b1;
        end
        rd_valid[q] <= valid_next;

        rd_req_ready[q] <= !rd_req_hold[q] && chance(rd_req_ready_percent);
        wr_ready[q] <= chance(wr_ready_percent);
      end
    end
  end

endmodule
