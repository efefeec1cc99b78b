// ============================================================================
// tre_tap.sv
// IEEE 1149.1 test access port and data registers
// ============================================================================

module tre_tap
  import tre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       jtag_trst_n,
  input  logic                       jtag_tms,
  input  logic                       jtag_tdi,
  output logic                       jtag_tdo,

  output logic                       bist_request,
  input  logic                       bist_ack,
  input  logic [macro_count(LANES)-1:0] bist_fail,
  input  logic [STATUS_FLAGS-1:0]    status_flags,
  input  logic [ITERATION_WIDTH-1:0] iteration_cycles
);

  // --------------------------------------------------------------------------
  // Instructions
  // --------------------------------------------------------------------------

  localparam logic [3:0] INSTRUCTION_IDCODE           = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL     = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS      = 4'b1001;
  localparam logic [3:0] INSTRUCTION_STATUS           = 4'b1010;
  localparam logic [3:0] INSTRUCTION_ITERATION_CYCLES = 4'b1011;

  localparam int          MACROS            = macro_count(LANES);
  localparam int          BIST_STATUS_WIDTH = MACROS + 1;
  localparam logic [31:0] IDCODE            = idcode(LANES);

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

  tap_state_t                   state;
  tap_state_t                   next_state;
  logic [3:0]                   instruction;
  logic [3:0]                   instruction_shift;
  logic [31:0]                  data_shift;
  logic [31:0]                  data_capture;
  logic [31:0]                  data_next;

  logic                         ack;
  logic                         ack_seen;
  logic                         done;
  logic                         request_seen;
  logic [MACROS-1:0]            fail_capture;
  logic [STATUS_FLAGS-1:0]      status_synchronized;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  // Shift stage on the rising edge
  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
  end

  // Update stage on the falling edge in Update-IR, as IEEE 1149.1 has it.
  // Test-Logic-Reset loads IDCODE on the same edge.
  always_ff @(negedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= INSTRUCTION_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // The iteration count is captured without a synchronizer. It changes only
  // while a symbol is worked, and the host reads it while none is.
  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:           data_capture = IDCODE;
      INSTRUCTION_BIST_CONTROL:     data_capture = {31'd0, bist_request};
      INSTRUCTION_BIST_STATUS:      data_capture = {{(32 - BIST_STATUS_WIDTH){1'b0}}, fail_capture, done};
      INSTRUCTION_STATUS:           data_capture = {{(32 - STATUS_FLAGS){1'b0}}, status_synchronized};
      INSTRUCTION_ITERATION_CYCLES: data_capture = {{(32 - ITERATION_WIDTH){1'b0}}, iteration_cycles};
      default:                      data_capture = 32'd0;
    endcase
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:           data_next = {jtag_tdi, data_shift[31:1]};
      INSTRUCTION_BIST_CONTROL:     data_next = {31'd0, jtag_tdi};
      INSTRUCTION_BIST_STATUS:      data_next = {{(32 - BIST_STATUS_WIDTH){1'b0}}, jtag_tdi, data_shift[BIST_STATUS_WIDTH-1:1]};
      INSTRUCTION_STATUS:           data_next = {{(32 - STATUS_FLAGS){1'b0}}, jtag_tdi, data_shift[STATUS_FLAGS-1:1]};
      INSTRUCTION_ITERATION_CYCLES: data_next = {{(32 - ITERATION_WIDTH){1'b0}}, jtag_tdi, data_shift[ITERATION_WIDTH-1:1]};
      default:                      data_next = {31'd0, jtag_tdi};
    endcase
  end

  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      data_shift <= '0;
    else if (state == CAPTURE_DR)
      data_shift <= data_capture;
    else if (state == SHIFT_DR)
      data_shift <= data_next;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  always_ff @(negedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= data_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // BIST control and status
  // --------------------------------------------------------------------------

  // Update stage of BIST_CONTROL on the falling edge in Update-DR
  always_ff @(negedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      bist_request <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == INSTRUCTION_BIST_CONTROL)
      bist_request <= data_shift[0];
  end

  tre_sync ack_sync (
    .clk   (clk),
    .rst_n (jtag_trst_n),
    .d     (bist_ack),
    .q     (ack)
  );

  // The request as the last rising edge saw it. A request that rose since
  // then is new.
  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      request_seen <= 1'b0;
    else
      request_seen <= bist_request;
  end

  // The acknowledge as the last rising edge saw it
  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack;
  end

  // Done reads 1 from the edge after the load, so a capture never pairs it
  // with the flags of an earlier BIST.
  assign done = ack && ack_seen;

  // The core writes its fail vector in the cycle that raises the acknowledge
  // and holds it until its next March C- ends, rst_n included, so it is
  // loaded once, on the rising edge of the synchronised acknowledge, and
  // kept until a new request or jtag_trst_n. A new request clears it on the
  // rising edge that leaves Update-DR.
  always_ff @(posedge clk or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      fail_capture <= '0;
    else if (ack && !ack_seen)
      fail_capture <= bist_fail;
    else if (bist_request && !request_seen)
      fail_capture <= '0;
  end

  // --------------------------------------------------------------------------
  // Update edge
  // --------------------------------------------------------------------------

  // Each update stage holds its new value from the falling edge in its update
  // state, so the rising edge that leaves that state sees it already.
  instruction_updated : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state == UPDATE_IR |-> instruction == instruction_shift
  );

  instruction_reset : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state == TEST_LOGIC_RESET |-> instruction == INSTRUCTION_IDCODE
  );

  instruction_held : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state != UPDATE_IR && state != TEST_LOGIC_RESET |-> $stable(instruction)
  );

  request_updated : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state == UPDATE_DR && instruction == INSTRUCTION_BIST_CONTROL |-> bist_request == data_shift[0]
  );

  request_reset : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state == TEST_LOGIC_RESET |-> !bist_request
  );

  request_held : assert property (
    @(posedge clk) disable iff (!jtag_trst_n)
    state != UPDATE_DR && state != TEST_LOGIC_RESET |-> $stable(bist_request)
  );

  // --------------------------------------------------------------------------
  // Engine status
  // --------------------------------------------------------------------------

  for (genvar flag = 0; flag < STATUS_FLAGS; flag++) begin : status_sync
    tre_sync flag_sync (
      .clk   (clk),
      .rst_n (jtag_trst_n),
      .d     (status_flags[flag]),
      .q     (status_synchronized[flag])
    );
  end

endmodule
