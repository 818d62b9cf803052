module opu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       run,
  input  logic [9:0] status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  BIST_CONTROL = 4'b0010;
  localparam logic [3:0]  BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h0f0a1001;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  logic [9:0] status_synced;

  opu_sync_tck #(
    .WIDTH (10)
  ) u_status_sync (
    .tck    (tck),
    .trst_n (trst_n),
    .d      (status),
    .q      (status_synced)
  );

  // instruction and data registers; one shift register serves every data register
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction_shift <= 4'd0;
      instruction <= IDCODE;
      data_shift <= 32'd0;
      run <= 1'b0;
    end else begin
      state <= state_next;
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IDCODE;
          run <= 1'b0;
        end
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR:   instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:  instruction <= instruction_shift;
        CAPTURE_DR: begin
          case (instruction)
            IDCODE:       data_shift <= IDCODE_VALUE;
            BIST_CONTROL: data_shift <= {31'd0, run};
            BIST_STATUS:  data_shift <= {22'd0, status_synced};
            default:      data_shift <= 32'd0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IDCODE:      data_shift <= {tdi, data_shift[31:1]};
            BIST_STATUS: data_shift[9:0] <= {tdi, data_shift[9:1]};
            default:     data_shift[0] <= tdi;
          endcase
        end
        UPDATE_DR: begin
          if (instruction == BIST_CONTROL)
            run <= data_shift[0];
        end
        default: ;
      endcase
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
