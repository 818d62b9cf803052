module opu_carry_save_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = B_WIDTH;
    for (int k = 0; k < level; k++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = B_WIDTH;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] rows [LEVELS+1][B_WIDTH];

  // partial products
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_partial
    assign rows[0][j] = b[j] ? (WIDTH'(a) << j) : '0;
  end

  // 3:2 compressor levels
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int N = rows_at(k);
    localparam int GROUPS = N / 3;
    localparam int REST = N % 3;
    for (genvar t = 0; t < GROUPS; t++) begin : g_group
      assign rows[k+1][2*t] = rows[k][3*t] ^ rows[k][3*t+1] ^ rows[k][3*t+2];
      assign rows[k+1][2*t+1] = ((rows[k][3*t] & rows[k][3*t+1]) | (rows[k][3*t] & rows[k][3*t+2]) | (rows[k][3*t+1] & rows[k][3*t+2])) << 1;
    end
    for (genvar t = 0; t < REST; t++) begin : g_pass
      assign rows[k+1][2*GROUPS+t] = rows[k][3*GROUPS+t];
    end
    for (genvar t = 2 * GROUPS + REST; t < B_WIDTH; t++) begin : g_unused
      assign rows[k+1][t] = '0;
    end
  end

  if (B_WIDTH == 1) begin : g_single
    assign sum = rows[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = rows[LEVELS][0];
    assign carry = rows[LEVELS][1];
  end

endmodule
