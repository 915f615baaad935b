`timescale 1ns/1ps

module zsr_tb_raster (
  input  logic         clk,
  input  logic         rst_n,
  input  int           slots,

  input  logic         rs_ready,
  output logic         issue_valid,
  output logic [6:0]   issue_slot,
  output logic         retire_valid,
  output logic [6:0]   retire_slot,

  // slots with a save pending or a reload not yet released
  input  logic [127:0] held,
  input  logic [127:0] issue_blocked,
  input  logic [127:0] retire_preferred,
  input  int           issue_percent,
  input  int           retire_percent,
  input  int           issue_slot_limit,
  input  logic         offer_in_reset
);

  localparam int COUNT_MAX = 4095;

  int     count [128];
  longint zero_seen [128];
  logic   retire_zero_seen;
  logic   issue_max_seen;
  logic   issue_held_seen;
  logic   slot_range_seen;
  longint cycle;
  longint events_taken;

  logic       directed;
  logic       leaving_reset;
  int         issue_todo;
  logic [6:0] issue_todo_slot;
  int         retire_todo;
  logic [6:0] retire_todo_slot;

  initial begin
    cycle = 0;
    directed = 1'b0;
    leaving_reset = 1'b0;
    issue_todo = 0;
    retire_todo = 0;
    issue_valid = 1'b0;
    retire_valid = 1'b0;
    issue_slot = '0;
    retire_slot = '0;
    clear_model();
  end

  function automatic void clear_model();
    for (int s = 0; s < 128; s++) begin
      count[s] = 0;
      zero_seen[s] = 0;
    end
    retire_zero_seen = 1'b0;
    issue_max_seen = 1'b0;
    issue_held_seen = 1'b0;
    slot_range_seen = 1'b0;
    events_taken = 0;
  endfunction

  function automatic void clear_seen();
    retire_zero_seen = 1'b0;
    issue_max_seen = 1'b0;
    issue_held_seen = 1'b0;
    slot_range_seen = 1'b0;
  endfunction

  // interlock reference, one issue and one retire per cycle
  function automatic void take(logic issue, logic [6:0] islot, logic retire, logic [6:0] rslot);
    logic same;
    events_taken++;
    if (issue && int'(islot) >= slots)
      slot_range_seen = 1'b1;
    if (retire && int'(rslot) >= slots)
      slot_range_seen = 1'b1;
    if (issue && int'(islot) < slots && held[islot])
      issue_held_seen = 1'b1;
    same = issue && retire && islot == rslot && int'(islot) < slots;
    if (same)
      return;
    if (issue && int'(islot) < slots) begin
      if (count[islot] == COUNT_MAX)
        issue_max_seen = 1'b1;
      else
        count[islot]++;
    end
    if (retire && int'(rslot) < slots) begin
      if (count[rslot] == 0)
        retire_zero_seen = 1'b1;
      else
        count[rslot]--;
    end
  endfunction

  function automatic int pick_issue_slot();
    int chosen;
    int candidates;
    chosen = -1;
    candidates = 0;
    for (int s = 0; s < issue_slot_limit && s < slots; s++) begin
      if (!issue_blocked[s] && !held[s]) begin
        candidates++;
        if (($urandom % candidates) == 0)
          chosen = s;
      end
    end
    return chosen;
  endfunction

  function automatic int pick_retire_slot(int avoid);
    int chosen;
    int candidates;
    logic preferred;
    chosen = -1;
    candidates = 0;
    preferred = 1'b0;
    for (int s = 0; s < slots; s++)
      if (count[s] > 0 && s != avoid && retire_preferred[s])
        preferred = 1'b1;
    if (preferred && ($urandom % 2) == 0) begin
      for (int s = 0; s < slots; s++) begin
        if (count[s] > 0 && s != avoid && retire_preferred[s]) begin
          candidates++;
          if (($urandom % candidates) == 0)
            chosen = s;
        end
      end
      return chosen;
    end
    for (int s = 0; s < slots; s++) begin
      if (count[s] > 0 && s != avoid) begin
        candidates++;
        if (($urandom % candidates) == 0)
          chosen = s;
      end
    end
    return chosen;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int s = 0; s < 128; s++)
      if (count[s] == 0)
        zero_seen[s] = cycle;

    if (!rst_n) begin
      clear_model();
      issue_todo = 0;
      retire_todo = 0;
      leaving_reset = 1'b1;
      if (offer_in_reset) begin
        issue_valid <= 1'b1;
        issue_slot <= 7'($urandom % 8);
        retire_valid <= 1'b1;
        retire_slot <= 7'(8 + $urandom % 8);
      end else begin
        issue_valid <= 1'b0;
        retire_valid <= 1'b0;
      end
    end else begin
      logic issue_next;
      logic retire_next;
      logic [6:0] issue_slot_next;
      logic [6:0] retire_slot_next;

      if (rs_ready && (issue_valid || retire_valid)) begin
        take(issue_valid, issue_slot, retire_valid, retire_slot);
        if (directed && issue_valid && issue_todo > 0)
          issue_todo--;
        if (directed && retire_valid && retire_todo > 0)
          retire_todo--;
      end

      // an event not yet taken stays offered
      issue_next = issue_valid && !rs_ready;
      retire_next = retire_valid && !rs_ready;
      issue_slot_next = issue_slot;
      retire_slot_next = retire_slot;

      // the raster pipe leaves reset with nothing offered
      if (leaving_reset) begin
        issue_next = 1'b0;
        retire_next = 1'b0;
        leaving_reset = 1'b0;
      end

      if (directed) begin
        if (!issue_next && issue_todo > 0) begin
          issue_next = 1'b1;
          issue_slot_next = issue_todo_slot;
        end
        if (!retire_next && retire_todo > 0) begin
          retire_next = 1'b1;
          retire_slot_next = retire_todo_slot;
        end
      end else begin
        if (!issue_next && int'($urandom % 100) < issue_percent) begin
          int s;
          s = pick_issue_slot();
          if (s >= 0) begin
            issue_next = 1'b1;
            issue_slot_next = 7'(s);
          end
        end
        if (!retire_next && int'($urandom % 100) < retire_percent) begin
          int s;
          s = pick_retire_slot(issue_next ? int'(issue_slot_next) : -1);
          if (s >= 0) begin
            retire_next = 1'b1;
            retire_slot_next = 7'(s);
          end
        end
      end

      issue_valid <= issue_next;
      issue_slot <= issue_slot_next;
      retire_valid <= retire_next;
      retire_slot <= retire_slot_next;
    end
  end

  // directed events, back to back, each call waiting until all are taken
  task automatic offer(input int issues, input logic [6:0] islot, input int retires, input logic [6:0] rslot);
    issue_todo_slot = islot;
    issue_todo = issues;
    retire_todo_slot = rslot;
    retire_todo = retires;
    while (issue_todo > 0 || retire_todo > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic issue(input logic [6:0] s, input int times);
    offer(times, s, 0, 7'd0);
  endtask

  task automatic retire(input logic [6:0] s, input int times);
    offer(0, 7'd0, times, s);
  endtask

endmodule
