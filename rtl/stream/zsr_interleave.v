module zsr_interleave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [23:0] lane_beats,
  input  wire [3:0]  lane_odd,
  input  wire [7:0]  total_beats,
  input  wire        step,
  output wire        busy,
  output wire [1:0]  pick,
  output wire        pick_single,
  output wire        pick_last
);

  reg       active;
  reg [7:0] steps_left;
  reg [3:0] odd;
  reg [5:0] beats_left [0:3];

  // the round robin is kept as pairwise differences of cur + n, so a
  // compare is only a sign bit and the adds run beside the pick
  // pair order: 01, 02, 03, 12, 13, 23
  reg signed [9:0] difference [0:5];
  reg signed [9:0] drift [0:5];
  reg signed [9:0] drift_first [0:5];
  reg signed [9:0] drift_second [0:5];

  wire ge01 = !difference[0][9];
  wire ge02 = !difference[1][9];
  wire ge03 = !difference[2][9];
  wire ge12 = !difference[3][9];
  wire ge13 = !difference[4][9];
  wire ge23 = !difference[5][9];

  // ties go to the lower lane
  wire [3:0] winner;
  assign winner[0] = ge01 & ge02 & ge03;
  assign winner[1] = !ge01 & ge12 & ge13;
  assign winner[2] = !ge02 & !ge12 & ge23;
  assign winner[3] = !ge03 & !ge13 & !ge23;

  assign busy = active;
  assign pick = {winner[3] | winner[2], winner[3] | winner[1]};
  assign pick_last = steps_left == 8'd1;

  wire [3:0] lane_single;
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_single
      assign lane_single[q] = odd[q] & (beats_left[q] == 6'd1);
    end
  endgenerate
  assign pick_single = |(winner & lane_single);

  // lanes of each pair
  wire [1:0] first_lane [0:5];
  wire [1:0] second_lane [0:5];
  assign first_lane[0] = 2'd0;
  assign second_lane[0] = 2'd1;
  assign first_lane[1] = 2'd0;
  assign second_lane[1] = 2'd2;
  assign first_lane[2] = 2'd0;
  assign second_lane[2] = 2'd3;
  assign first_lane[3] = 2'd1;
  assign second_lane[3] = 2'd2;
  assign first_lane[4] = 2'd1;
  assign second_lane[4] = 2'd3;
  assign first_lane[5] = 2'd2;
  assign second_lane[5] = 2'd3;

  wire signed [9:0] total_start = {2'b00, total_beats};

  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : g_pair
      wire signed [9:0] start = {4'd0, lane_beats[6*first_lane[p] +: 6]} - {4'd0, lane_beats[6*second_lane[p] +: 6]};
      wire signed [9:0] kept = difference[p] + drift[p];
      wire signed [9:0] first_picked = difference[p] + drift_first[p];
      wire signed [9:0] second_picked = difference[p] + drift_second[p];
      wire              first_won = winner[first_lane[p]];
      wire              second_won = winner[second_lane[p]];
      wire              neither_won = !first_won & !second_won;

      // select with and-or terms rather than a mux, so that synthesis cannot
      // share one adder behind the pick and lengthen the loop
      wire signed [9:0] stepped = ({10{first_won}} & first_picked)
                                | ({10{second_won}} & second_picked)
                                | ({10{neither_won}} & kept);

      always @(posedge clk) begin
        if (load) begin
          difference[p] <= start;
          drift[p] <= start;
          drift_first[p] <= start - total_start;
          drift_second[p] <= start + total_start;
        end else if (step) begin
          difference[p] <= stepped;
        end
      end
    end
  endgenerate

  integer i;
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      steps_left <= 8'd0;
    end else if (load) begin
      active <= 1'b1;
      steps_left <= total_beats;
    end else if (step) begin
      active <= steps_left != 8'd1;
      steps_left <= steps_left - 8'd1;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      odd <= lane_odd;
      for (i = 0; i < 4; i = i + 1)
        beats_left[i] <= lane_beats[6*i +: 6];
    end else if (step) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (winner[i])
          beats_left[i] <= beats_left[i] - 6'd1;
      end
    end
  end

endmodule
