`timescale 1ns/1ps
module tb_units;

  parameter string OPERATION = "add";
  parameter string VECTORS = "vectors.hex";
  parameter int COUNT = 1;

  localparam int LATENCY = OPERATION == "rsqrt" ? 11 : (OPERATION == "add" || OPERATION == "mul" || OPERATION == "mul7" || OPERATION == "mul2") ? 2 : 0;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] y;
  logic [95:0] vectors [COUNT];
  int          errors;

  if (OPERATION == "add") begin : g_add
    opu_fp32_add u_dut (.clk(clk), .a(a), .b(b), .y(y));
  end else if (OPERATION == "mul") begin : g_mul
    opu_fp32_mul u_dut (.clk(clk), .a(a), .b(b), .y(y));
  end else if (OPERATION == "mul7") begin : g_mul7
    opu_fp32_mul #(.B_FRACTION(7)) u_dut (.clk(clk), .a(a), .b(b), .y(y));
  end else if (OPERATION == "mul2") begin : g_mul2
    opu_fp32_mul #(.B_FRACTION(2)) u_dut (.clk(clk), .a(a), .b(b), .y(y));
  end else if (OPERATION == "rsqrt") begin : g_rsqrt
    opu_rsqrt u_dut (.clk(clk), .x(a), .y(y));
  end else if (OPERATION == "e4m3") begin : g_e4m3
    assign y[31:8] = '0;
    opu_e4m3_encode u_dut (.value(a), .scale(b[7:0]), .code(y[7:0]));
  end else if (OPERATION == "e5m2") begin : g_e5m2
    opu_e5m2_decode u_dut (.code(a[7:0]), .scale(b[7:0]), .value(y));
  end else begin : g_bf16
    assign y[31:16] = '0;
    opu_bf16_round u_dut (.value(a), .rounded(y[15:0]));
  end

  initial begin
    clk = 0;
    forever #1 clk = ~clk;
  end

  initial begin
    $readmemh(VECTORS, vectors);
    errors = 0;
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      if (i < COUNT) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
      if (LATENCY > 0) @(posedge clk);
      #0.1;
      if (i >= LATENCY - 1 && i - (LATENCY > 0 ? LATENCY - 1 : 0) < COUNT) begin
        int j;
        j = i - (LATENCY > 0 ? LATENCY - 1 : 0);
        if (y !== vectors[j][31:0]) begin
          errors++;
          if (errors < 20) $display("MISMATCH %s %h %h: got %h expected %h", OPERATION, vectors[j][95:64], vectors[j][63:32], y, vectors[j][31:0]);
        end
      end
      if (LATENCY == 0) #0.9;
    end
    $display("%s: %0d vectors, %0d errors", OPERATION, COUNT, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
