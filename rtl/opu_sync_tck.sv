module opu_sync_tck #(
  parameter int WIDTH = 1
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      first_stage <= '0;
      q <= '0;
    end else begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
