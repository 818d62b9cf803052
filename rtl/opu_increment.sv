module opu_increment #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] value,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone prefix of the ones below each bit, so the carry is log-deep instead of a ripple
  logic [WIDTH-1:0] ones [LEVELS+1];

  assign ones[0] = value;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << k)) begin : g_join
        assign ones[k+1][i] = ones[k][i] & ones[k][i-(1<<k)];
      end else begin : g_keep
        assign ones[k+1][i] = ones[k][i];
      end
    end
  end

  assign sum[0] = value[0] ^ carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = value[i] ^ (carry_in & ones[LEVELS][i-1]);
  end

  assign sum[WIDTH] = carry_in & ones[LEVELS][WIDTH-1];

endmodule
