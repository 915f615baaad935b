module zsr_sequencer #(
  parameter SLOTS = 64
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             save_head_valid,
  input  wire [6:0]       save_head_slot,
  input  wire [3:0]       save_head_tb_index,
  input  wire [34:0]      save_head_addr,
  input  wire             save_head_in_range,
  input  wire             save_head_first,
  input  wire             save_head_ordered,
  output wire             save_pop,
  input  wire             reload_head_valid,
  input  wire [6:0]       reload_head_slot,
  input  wire [3:0]       reload_head_tb_index,
  input  wire [34:0]      reload_head_addr,
  input  wire             reload_head_in_range,
  input  wire             reload_head_first,
  input  wire             reload_head_ordered,
  output wire             reload_pop,
  input  wire [16:0]      queue_held_valid,
  input  wire [16:0]      queue_held_op,
  input  wire [118:0]     queue_held_slot,

  input  wire [SLOTS-1:0] zeros,
  input  wire             check_valid,
  input  wire [6:0]       check_slot,
  input  wire [6:0]       select_slot,
  output reg              select_save_pending,
  output reg              select_reload_held,

  output reg              op_valid,
  output reg              op_code,
  output reg  [3:0]       op_tb_index,
  input  wire [3:0]       lane_done_valid,
  input  wire [3:0]       lane_done_code,

  output reg              st_cmd_valid,
  input  wire             st_cmd_ready,
  output reg              st_cmd_op,
  output reg  [34:0]      st_cmd_addr,
  input  wire             st_done_valid,
  input  wire             st_done_op,
  input  wire             st_done_error,

  output reg              rs_release_valid,
  output reg  [6:0]       rs_release_slot,
  output reg              cmd_done_valid,
  output reg              cmd_done_op,
  output reg  [6:0]       cmd_done_slot,
  output reg              cmd_done_error,

  output reg  [3:0]       saves_in_flight,
  output reg  [3:0]       reloads_in_flight,
  output reg              error_issue_held,
  output reg              error_axi_write,
  output reg              error_axi_read,
  output reg              error_slot_range
);

  // saves in flight, allocated and freed in start order
  reg [7:0]  save_valid;
  reg [7:0]  save_ended;
  reg [7:0]  save_reported;
  reg [7:0]  save_error;
  reg [3:0]  save_read [0:7];
  reg [34:0] save_addr [0:7];
  reg [3:0]  save_tb_index [0:7];
  reg [6:0]  save_slot [0:7];
  reg [2:0]  save_tail;
  reg [2:0]  save_head;
  reg [2:0]  save_end_ptr;
  reg [2:0]  save_report_ptr;
  reg [2:0]  save_lane_ptr [0:3];
  reg [1:0]  save_lane_count [0:3];

  // reloads in flight
  reg [3:0]  reload_valid;
  reg [3:0]  reload_stream_done;
  reg [3:0]  reload_error;
  reg [3:0]  reload_landed [0:3];
  reg [34:0] reload_addr [0:3];
  reg [3:0]  reload_tb_index [0:3];
  reg [6:0]  reload_slot [0:3];
  reg [1:0]  reload_tail;
  reg [1:0]  reload_head;
  reg [1:0]  reload_stream_ptr;
  reg [1:0]  reload_lane_ptr [0:3];
  reg [1:0]  reload_lane_count [0:3];

  // commands past the slot range end without starting
  reg        range_valid;
  reg        range_op;
  reg [6:0]  range_slot;

  // hazard check on the head of each queue
  reg        save_hazard;
  reg        reload_hazard;
  reg        lane_save_full;
  reg        lane_reload_full;

  always @(*) begin : hazard_check
    integer k;
    save_hazard = 1'b0;
    reload_hazard = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      if (reload_valid[k] && reload_tb_index[k] == save_head_tb_index && reload_landed[k] != 4'hf) begin
        save_hazard = 1'b1;
      end
      if (reload_valid[k] && reload_addr[k] == save_head_addr && !reload_stream_done[k]) begin
        save_hazard = 1'b1;
      end
    end
    for (k = 0; k < 8; k = k + 1) begin
      if (save_valid[k] && !save_reported[k] && save_addr[k] == save_head_addr) begin
        save_hazard = 1'b1;
      end
      if (save_valid[k] && !save_reported[k] && save_addr[k] == reload_head_addr) begin
        reload_hazard = 1'b1;
      end
      if (save_valid[k] && save_tb_index[k] == reload_head_tb_index && save_read[k] != 4'hf) begin
        reload_hazard = 1'b1;
      end
    end
  end

  always @(*) begin : lane_limit
    integer q;
    lane_save_full = 1'b0;
    lane_reload_full = 1'b0;
    for (q = 0; q < 4; q = q + 1) begin
      if (save_lane_count[q] == 2'd2) begin
        lane_save_full = 1'b1;
      end
      if (reload_lane_count[q] == 2'd3) begin
        lane_reload_full = 1'b1;
      end
    end
  end

  wire [127:0] zero_table = {{(128 - SLOTS){1'b1}}, zeros};
  wire head_drained = zero_table[save_head_slot];
  wire stream_free = st_cmd_ready & ~st_cmd_valid;

  // A save waits while four saves are in the stream unit. The unit has eight
  // save places, so saves never take its command ready low before a reload.
  wire [2:0] saves_in_stream = save_tail - save_end_ptr;
  wire save_room = ~lane_save_full & ~save_valid[save_tail] & (saves_in_stream < 3'd4) & stream_free;
  wire reload_room = ~lane_reload_full & ~reload_valid[reload_tail] & stream_free;
  wire save_allowed = save_head_in_range ? (~save_hazard & head_drained) : ~range_valid;
  wire reload_allowed = reload_head_in_range ? ~reload_hazard : ~range_valid;

  // A head that only rule H6 holds lets the other queue's head start ahead of
  // it, unless the two queues' commands meet on a slot, entry or address.
  wire save_waits_for_room = save_head_valid & save_head_in_range & save_head_first & save_allowed & ~save_room;
  wire reload_waits_for_room = reload_head_valid & reload_head_in_range & reload_head_first & reload_allowed & ~reload_room;
  wire save_in_turn = save_head_first | (~save_head_ordered & reload_waits_for_room);
  wire reload_in_turn = reload_head_first | (~reload_head_ordered & save_waits_for_room);

  wire save_ready = save_head_valid & save_in_turn & save_allowed & (save_room | ~save_head_in_range);
  wire reload_ready = reload_head_valid & reload_in_turn & reload_allowed & (reload_room | ~reload_head_in_range);

  // the check is registered and skipped for one cycle after each start, because
  // it was made against the queues and tables from before that start. A reload
  // goes first when both heads may start.
  reg go_save;
  reg go_reload;
  wire go = go_save | go_reload;

  always @(posedge clk) begin
    if (!rst_n) begin
      go_save <= 1'b0;
      go_reload <= 1'b0;
    end else begin
      go_reload <= ~go & reload_ready;
      go_save <= ~go & save_ready & ~reload_ready;
    end
  end

  assign save_pop = go_save;
  assign reload_pop = go_reload;

  wire start_save = go_save & save_head_in_range;
  wire start_reload = go_reload & reload_head_in_range;
  wire start = start_save | start_reload;
  wire drop = (go_save & ~save_head_in_range) | (go_reload & ~reload_head_in_range);

  // lane and stream completions
  reg [3:0] lane_save_done;
  reg [3:0] lane_landed;
  reg [3:0] landed_at_head;

  always @(*) begin : lane_events
    integer q;
    for (q = 0; q < 4; q = q + 1) begin
      lane_save_done[q] = lane_done_valid[q] & ~lane_done_code[q];
      lane_landed[q] = lane_done_valid[q] & lane_done_code[q];
      landed_at_head[q] = lane_landed[q] & (reload_lane_ptr[q] == reload_head);
    end
  end

  wire stream_save_done = st_done_valid & ~st_done_op;
  wire stream_reload_done = st_done_valid & st_done_op;
  wire stream_done_at_head = stream_reload_done & (reload_stream_ptr == reload_head);

  // release and done selection
  wire release_now = reload_valid[reload_head]
                   & ((reload_landed[reload_head] | landed_at_head) == 4'hf)
                   & (reload_stream_done[reload_head] | stream_done_at_head);
  wire release_error = reload_error[reload_head] | (stream_done_at_head & st_done_error);
  wire report_save = ~release_now & save_valid[save_report_ptr] & save_ended[save_report_ptr] & ~save_reported[save_report_ptr];
  wire report_range = ~release_now & ~report_save & range_valid;
  wire free_save = save_valid[save_head] & save_reported[save_head] & (save_read[save_head] == 4'hf);

  // save table
  always @(posedge clk) begin : save_update
    integer k;
    integer q;
    if (!rst_n) begin
      save_valid <= 8'd0;
      save_ended <= 8'd0;
      save_reported <= 8'd0;
      save_error <= 8'd0;
      save_tail <= 3'd0;
      save_head <= 3'd0;
      save_end_ptr <= 3'd0;
      save_report_ptr <= 3'd0;
      for (k = 0; k < 8; k = k + 1) begin
        save_read[k] <= 4'd0;
      end
      for (q = 0; q < 4; q = q + 1) begin
        save_lane_ptr[q] <= 3'd0;
        save_lane_count[q] <= 2'd0;
      end
    end else begin
      if (start_save) begin
        save_valid[save_tail] <= 1'b1;
        save_ended[save_tail] <= 1'b0;
        save_reported[save_tail] <= 1'b0;
        save_error[save_tail] <= 1'b0;
        save_read[save_tail] <= 4'd0;
        save_tail <= save_tail + 3'd1;
      end

      for (q = 0; q < 4; q = q + 1) begin
        if (lane_save_done[q]) begin
          save_read[save_lane_ptr[q]][q] <= 1'b1;
          save_lane_ptr[q] <= save_lane_ptr[q] + 3'd1;
        end
        if (start_save && !lane_save_done[q]) begin
          save_lane_count[q] <= save_lane_count[q] + 2'd1;
        end else if (!start_save && lane_save_done[q]) begin
          save_lane_count[q] <= save_lane_count[q] - 2'd1;
        end
      end

      if (stream_save_done) begin
        save_ended[save_end_ptr] <= 1'b1;
        save_error[save_end_ptr] <= save_error[save_end_ptr] | st_done_error;
        save_end_ptr <= save_end_ptr + 3'd1;
      end

      if (report_save) begin
        save_reported[save_report_ptr] <= 1'b1;
        save_report_ptr <= save_report_ptr + 3'd1;
      end

      if (free_save) begin
        save_valid[save_head] <= 1'b0;
        save_head <= save_head + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_save) begin
      save_addr[save_tail] <= save_head_addr;
      save_tb_index[save_tail] <= save_head_tb_index;
      save_slot[save_tail] <= save_head_slot;
    end
  end

  // reload table
  always @(posedge clk) begin : reload_update
    integer k;
    integer q;
    if (!rst_n) begin
      reload_valid <= 4'd0;
      reload_stream_done <= 4'd0;
      reload_error <= 4'd0;
      reload_tail <= 2'd0;
      reload_head <= 2'd0;
      reload_stream_ptr <= 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        reload_landed[k] <= 4'd0;
      end
      for (q = 0; q < 4; q = q + 1) begin
        reload_lane_ptr[q] <= 2'd0;
        reload_lane_count[q] <= 2'd0;
      end
    end else begin
      if (start_reload) begin
        reload_valid[reload_tail] <= 1'b1;
        reload_stream_done[reload_tail] <= 1'b0;
        reload_error[reload_tail] <= 1'b0;
        reload_landed[reload_tail] <= 4'd0;
        reload_tail <= reload_tail + 2'd1;
      end

      for (q = 0; q < 4; q = q + 1) begin
        if (lane_landed[q]) begin
          reload_landed[reload_lane_ptr[q]][q] <= 1'b1;
          reload_lane_ptr[q] <= reload_lane_ptr[q] + 2'd1;
        end
        if (start_reload && !lane_landed[q]) begin
          reload_lane_count[q] <= reload_lane_count[q] + 2'd1;
        end else if (!start_reload && lane_landed[q]) begin
          reload_lane_count[q] <= reload_lane_count[q] - 2'd1;
        end
      end

      if (stream_reload_done) begin
        reload_stream_done[reload_stream_ptr] <= 1'b1;
        reload_error[reload_stream_ptr] <= reload_error[reload_stream_ptr] | st_done_error;
        reload_stream_ptr <= reload_stream_ptr + 2'd1;
      end

      if (release_now) begin
        reload_valid[reload_head] <= 1'b0;
        reload_head <= reload_head + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start_reload) begin
      reload_addr[reload_tail] <= reload_head_addr;
      reload_tb_index[reload_tail] <= reload_head_tb_index;
      reload_slot[reload_tail] <= reload_head_slot;
    end
  end

  // lane op and stream command
  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_code <= 1'b0;
      op_tb_index <= 4'd0;
      st_cmd_valid <= 1'b0;
    end else begin
      op_valid <= start;
      if (start) begin
        op_code <= start_reload;
        op_tb_index <= start_reload ? reload_head_tb_index : save_head_tb_index;
      end
      if (start) begin
        st_cmd_valid <= 1'b1;
      end else if (st_cmd_ready) begin
        st_cmd_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      st_cmd_op <= start_reload;
      st_cmd_addr <= start_reload ? reload_head_addr : save_head_addr;
    end
  end

  // release and command done
  always @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_op <= 1'b0;
      range_slot <= 7'd0;
      rs_release_valid <= 1'b0;
      rs_release_slot <= 7'd0;
      cmd_done_valid <= 1'b0;
      cmd_done_op <= 1'b0;
      cmd_done_slot <= 7'd0;
      cmd_done_error <= 1'b0;
    end else begin
      if (drop) begin
        range_valid <= 1'b1;
        range_op <= go_reload;
        range_slot <= go_reload ? reload_head_slot : save_head_slot;
      end else if (report_range) begin
        range_valid <= 1'b0;
      end

      rs_release_valid <= release_now;
      if (release_now) begin
        rs_release_slot <= reload_slot[reload_head];
      end

      cmd_done_valid <= release_now | report_save | report_range;
      if (release_now) begin
        cmd_done_op <= 1'b1;
        cmd_done_slot <= reload_slot[reload_head];
        cmd_done_error <= release_error;
      end else if (report_save) begin
        cmd_done_op <= 1'b0;
        cmd_done_slot <= save_slot[save_report_ptr];
        cmd_done_error <= save_error[save_report_ptr];
      end else if (report_range) begin
        cmd_done_op <= range_op;
        cmd_done_slot <= range_slot;
        cmd_done_error <= 1'b1;
      end
    end
  end

  // status and error events
  always @(posedge clk) begin
    if (!rst_n) begin
      saves_in_flight <= 4'd0;
      reloads_in_flight <= 4'd0;
      error_axi_write <= 1'b0;
      error_axi_read <= 1'b0;
      error_slot_range <= 1'b0;
    end else begin
      if (start_save && !report_save) begin
        saves_in_flight <= saves_in_flight + 4'd1;
      end else if (!start_save && report_save) begin
        saves_in_flight <= saves_in_flight - 4'd1;
      end
      if (start_reload && !release_now) begin
        reloads_in_flight <= reloads_in_flight + 4'd1;
      end else if (!start_reload && release_now) begin
        reloads_in_flight <= reloads_in_flight - 4'd1;
      end
      error_axi_write <= stream_save_done & st_done_error;
      error_axi_read <= stream_reload_done & st_done_error;
      error_slot_range <= drop;
    end
  end

  // hold lookup by slot. The command done register is included so that a slot
  // stays held up to the cycle of its cmd_done at the port.
  reg issue_save;
  reg issue_reload;
  reg select_save;
  reg select_reload;

  always @(*) begin : hold_lookup
    integer k;
    issue_save = 1'b0;
    issue_reload = 1'b0;
    select_save = 1'b0;
    select_reload = 1'b0;
    for (k = 0; k < 17; k = k + 1) begin
      if (queue_held_valid[k] && queue_held_slot[k*7 +: 7] == check_slot) begin
        issue_save = issue_save | ~queue_held_op[k];
        issue_reload = issue_reload | queue_held_op[k];
      end
      if (queue_held_valid[k] && queue_held_slot[k*7 +: 7] == select_slot) begin
        select_save = select_save | ~queue_held_op[k];
        select_reload = select_reload | queue_held_op[k];
      end
    end
    for (k = 0; k < 8; k = k + 1) begin
      if (save_valid[k] && !save_reported[k] && save_slot[k] == check_slot) begin
        issue_save = 1'b1;
      end
      if (save_valid[k] && !save_reported[k] && save_slot[k] == select_slot) begin
        select_save = 1'b1;
      end
    end
    for (k = 0; k < 4; k = k + 1) begin
      if (reload_valid[k] && reload_slot[k] == check_slot) begin
        issue_reload = 1'b1;
      end
      if (reload_valid[k] && reload_slot[k] == select_slot) begin
        select_reload = 1'b1;
      end
    end
    if (cmd_done_valid && cmd_done_slot == check_slot) begin
      issue_save = issue_save | ~cmd_done_op;
      issue_reload = issue_reload | cmd_done_op;
    end
    if (cmd_done_valid && cmd_done_slot == select_slot) begin
      select_save = select_save | ~cmd_done_op;
      select_reload = select_reload | cmd_done_op;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      error_issue_held <= 1'b0;
      select_save_pending <= 1'b0;
      select_reload_held <= 1'b0;
    end else begin
      error_issue_held <= check_valid & (issue_save | issue_reload);
      select_save_pending <= select_save;
      select_reload_held <= select_reload;
    end
  end

endmodule
