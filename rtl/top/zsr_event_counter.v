module zsr_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        increment,
  output wire [31:0] count
);

  // every byte keeps a registered flag that it holds 0xFF, so the carry into a
  // byte is an AND of at most three flags rather than a 32-bit chain.
  reg  [31:0] value;
  reg  [2:0]  byte_full;
  wire [3:0]  carry;

  assign carry[0] = increment;
  assign carry[1] = increment & byte_full[0];
  assign carry[2] = increment & byte_full[0] & byte_full[1];
  assign carry[3] = increment & byte_full[0] & byte_full[1] & byte_full[2];

  genvar n;
  genvar b;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_byte
      wire [7:0] current = value[n*8 +: 8];
      wire [7:0] toggle;

      for (b = 0; b < 8; b = b + 1) begin : gen_bit
        if (b == 0) begin : gen_low
          assign toggle[b] = carry[n];
        end else begin : gen_high
          assign toggle[b] = carry[n] & (&current[b-1:0]);
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          value[n*8 +: 8] <= 8'd0;
        end else begin
          value[n*8 +: 8] <= current ^ toggle;
        end
      end

      if (n < 3) begin : gen_full
        always @(posedge clk) begin
          if (!rst_n) begin
            byte_full[n] <= 1'b0;
          end else begin
            byte_full[n] <= carry[n] ? (current == 8'hFE) : (current == 8'hFF);
          end
        end
      end
    end
  endgenerate

  assign count = value;

endmodule
