module opu_state_banks #(
  parameter int LANES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     advance,
  input  logic                     step_pass2,
  input  logic [64*LANES-1:0]      fill_data,
  input  logic [64*LANES-1:0]      writeback_data,
  output logic [64*LANES-1:0]      read_data,
  output logic [64*LANES-1:0]      drain_data,
  output logic                     drain_empty,

  input  logic                     bist_mode,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic [64*LANES-1:0]      bist_wdata,
  output logic [3:0][64*LANES-1:0] bist_rdata
);

  localparam int WIDTH = 64 * LANES;
  localparam int T = 512;
  localparam int L = 41;
  localparam logic [8:0] LAST_WORD = 9'(T - 1);
  localparam logic [8:0] FIRST_WRITE_WORD = 9'(T - L);

  // step position within the tile
  logic [8:0] read_word;
  logic [8:0] write_word;
  logic       active_pair;
  logic       write_in_tile;
  logic       tile_pass2;
  logic       drain_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      write_word <= FIRST_WRITE_WORD;
      active_pair <= 1'b0;
      write_in_tile <= 1'b0;
      tile_pass2 <= 1'b0;
      drain_full <= 1'b0;
    end else if (advance) begin
      read_word <= read_word + 9'd1;
      write_word <= write_word + 9'd1;
      if (read_word == 9'd0)
        tile_pass2 <= step_pass2;
      if (read_word == LAST_WORD) begin
        active_pair <= !active_pair;
        drain_full <= tile_pass2;
        write_in_tile <= 1'b0;
      end
      if (write_word == LAST_WORD)
        write_in_tile <= 1'b1;
    end
  end

  // mission accesses of each memory
  logic       writeback_pair;
  logic [3:0] memory_ce;
  logic [3:0] memory_we;
  logic [3:0][7:0] memory_addr;
  logic [3:0][WIDTH-1:0] memory_wdata;

  assign writeback_pair = write_in_tile ? active_pair : !active_pair;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (bist_mode) begin
        memory_ce[memory] = bist_ce;
        memory_we[memory] = bist_we;
        memory_addr[memory] = bist_addr;
        memory_wdata[memory] = bist_wdata;
      end else begin
        memory_ce[memory] = advance;
        memory_we[memory] = advance && read_word[0] != memory[0];
        memory_addr[memory] = read_word[0] == memory[0] ? read_word[8:1] : write_word[8:1];
        memory_wdata[memory] = writeback_pair == memory[1] ? writeback_data : fill_data;
      end
    end
  end

  // memories, bank b is u_ram<b>
  logic [3:0][WIDTH-1:0] memory_rdata;

  if (LANES == 1) begin : g_ram
    opu_sram_256x64 u_ram0 (
      .clk   (clk),
      .ce    (memory_ce[0]),
      .we    (memory_we[0]),
      .addr  (memory_addr[0]),
      .wdata (memory_wdata[0]),
      .rdata (memory_rdata[0])
    );

    opu_sram_256x64 u_ram1 (
      .clk   (clk),
      .ce    (memory_ce[1]),
      .we    (memory_we[1]),
      .addr  (memory_addr[1]),
      .wdata (memory_wdata[1]),
      .rdata (memory_rdata[1])
    );

    opu_sram_256x64 u_ram2 (
      .clk   (clk),
      .ce    (memory_ce[2]),
      .we    (memory_we[2]),
      .addr  (memory_addr[2]),
      .wdata (memory_wdata[2]),
      .rdata (memory_rdata[2])
    );

    opu_sram_256x64 u_ram3 (
      .clk   (clk),
      .ce    (memory_ce[3]),
      .we    (memory_we[3]),
      .addr  (memory_addr[3]),
      .wdata (memory_wdata[3]),
      .rdata (memory_rdata[3])
    );
  end else begin : g_ram
    opu_sram_256x128 u_ram0 (
      .clk   (clk),
      .ce    (memory_ce[0]),
      .we    (memory_we[0]),
      .addr  (memory_addr[0]),
      .wdata (memory_wdata[0]),
      .rdata (memory_rdata[0])
    );

    opu_sram_256x128 u_ram1 (
      .clk   (clk),
      .ce    (memory_ce[1]),
      .we    (memory_we[1]),
      .addr  (memory_addr[1]),
      .wdata (memory_wdata[1]),
      .rdata (memory_rdata[1])
    );

    opu_sram_256x128 u_ram2 (
      .clk   (clk),
      .ce    (memory_ce[2]),
      .we    (memory_we[2]),
      .addr  (memory_addr[2]),
      .wdata (memory_wdata[2]),
      .rdata (memory_rdata[2])
    );

    opu_sram_256x128 u_ram3 (
      .clk   (clk),
      .ce    (memory_ce[3]),
      .we    (memory_we[3]),
      .addr  (memory_addr[3]),
      .wdata (memory_wdata[3]),
      .rdata (memory_rdata[3])
    );
  end

  assign bist_rdata = memory_rdata;

  // read data of the last step, taken in the cycle after it
  logic       read_pair;
  logic       read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair <= 1'b0;
      read_bank <= 1'b0;
      drain_empty <= 1'b1;
    end else if (advance) begin
      read_pair <= active_pair;
      read_bank <= read_word[0];
      drain_empty <= !drain_full;
    end
  end

  assign read_data = memory_rdata[{read_pair, read_bank}];
  assign drain_data = drain_empty ? '0 : memory_rdata[{!read_pair, read_bank}];

endmodule
