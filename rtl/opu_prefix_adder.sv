module opu_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone generate and propagate prefixes, so every carry is log-deep whatever the mapper does
  logic [WIDTH-1:0] generate_prefix [LEVELS+1];
  logic [WIDTH-1:0] propagate_prefix [LEVELS+1];
  logic [WIDTH:0]   carry;

  assign generate_prefix[0] = a & b;
  assign propagate_prefix[0] = a ^ b;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_join
        assign generate_prefix[k+1][i] = generate_prefix[k][i] | (propagate_prefix[k][i] & generate_prefix[k][i-(1<<k)]);
        assign propagate_prefix[k+1][i] = propagate_prefix[k][i] & propagate_prefix[k][i-(1<<k)];
      end else begin : g_keep
        assign generate_prefix[k+1][i] = generate_prefix[k][i];
        assign propagate_prefix[k+1][i] = propagate_prefix[k][i];
      end
    end
  end

  assign carry[0] = carry_in;

  for (genvar i = 1; i <= WIDTH; i++) begin : g_carry
    assign carry[i] = generate_prefix[LEVELS][i-1] | (propagate_prefix[LEVELS][i-1] & carry_in);
  end

  assign sum = {carry[WIDTH], propagate_prefix[0] ^ carry[WIDTH-1:0]};

endmodule
