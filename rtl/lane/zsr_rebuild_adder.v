module zsr_rebuild_adder (
  input  wire [23:0] a,
  input  wire [23:0] b,
  input  wire        carry_in,
  output wire [23:0] sum
);

  // The carries are written as a Kogge-Stone tree, because a plain + inside
  // the wider rebuild cones was mapped to carry chains of up to 19 cells.
  reg [143:0] generate_bits;
  reg [143:0] propagate_bits;
  integer     level;
  integer     position;
  integer     span;

  always @(*) begin
    generate_bits[23:0] = a & b;
    propagate_bits[23:0] = a ^ b;
    generate_bits[0] = (a[0] & b[0]) | ((a[0] ^ b[0]) & carry_in);
    for (level = 1; level <= 5; level = level + 1) begin
      span = 1 << (level - 1);
      for (position = 0; position < 24; position = position + 1) begin
        if (position >= span) begin
          generate_bits[24*level + position] = generate_bits[24*(level - 1) + position]
                                             | (propagate_bits[24*(level - 1) + position]
                                                & generate_bits[24*(level - 1) + position - span]);
          propagate_bits[24*level + position] = propagate_bits[24*(level - 1) + position]
                                              & propagate_bits[24*(level - 1) + position - span];
        end else begin
          generate_bits[24*level + position] = generate_bits[24*(level - 1) + position];
          propagate_bits[24*level + position] = propagate_bits[24*(level - 1) + position];
        end
      end
    end
  end

  assign sum = (a ^ b) ^ {generate_bits[142:120], carry_in};

endmodule
