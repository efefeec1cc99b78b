// ============================================================================
// tre_mbist.sv
// March C- sequencer for every memory macro
// ============================================================================

module tre_mbist
  import tre_pkg::*;
#(
  parameter int MACROS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          bist_request_tck,
  output logic                          bist_ack,
  output logic [MACROS-1:0]             bist_fail,

  input  logic                          engine_idle,
  output logic                          bist_pending,
  output logic                          bist_active,
  output logic                          tables_invalidate,

  output logic                          bist_mem_enable,
  output logic                          bist_write_enable,
  output logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  output logic                          bist_data,
  output logic                          bist_compare,
  output logic                          bist_expect,
  output logic                          bist_clear,
  input  logic [MACROS-1:0]             macro_fail
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int         LAST_ELEMENT = 5;
  localparam logic [1:0] IDLE_SAMPLES = 2'd2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PENDING,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_DRAIN,
    PHASE_LEAVE,
    PHASE_DONE
  } phase_t;

  phase_t                          phase;
  logic                            request;
  logic                            armed;
  logic                            withdrawn;
  logic [1:0]                      idle_count;
  logic                            bist_active_reg;

  logic [2:0]                      element;
  logic [BIST_ADDRESS_WIDTH-1:0]   counter;
  logic                            second_operation;
  logic                            descending;
  logic                            has_read;
  logic                            has_write;
  logic                            read_value;
  logic                            write_value;
  logic                            is_write;
  logic                            last_operation;
  logic                            march_done;

  logic                            read_issued;
  logic                            expect_issued;
  logic                            read_delayed;
  logic                            expect_delayed;

  logic                            start_march;
  logic                            finish_march;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  // The request resets to 1 so that a request left high by the test port is
  // not taken for a new one after this domain alone was reset.
  tre_sync #(
    .RESET_VALUE (1'b1)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request_tck),
    .q     (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!request)
      armed <= 1'b1;
  end

  // The engine must read idle on two samples in a row, because a frame start
  // can still be accepted in the cycle that bist_pending rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_count <= '0;
    else if (phase != PHASE_PENDING || !engine_idle)
      idle_count <= '0;
    else if (idle_count != IDLE_SAMPLES)
      idle_count <= idle_count + 2'd1;
  end

  assign start_march  = (phase == PHASE_PENDING) && request && (idle_count == IDLE_SAMPLES);
  assign finish_march = (phase == PHASE_DRAIN) && !read_issued && !read_delayed && !bist_compare;

  // A request that falls while March C- runs withdraws the run, even if it
  // rises again before the run ends: the run completes unacknowledged, and a
  // request that is high again by then goes straight on to a run of its own,
  // with the ingress still held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      withdrawn <= 1'b0;
    else if (start_march)
      withdrawn <= 1'b0;
    else if (!request && (phase == PHASE_ENTER || phase == PHASE_MARCH || phase == PHASE_DRAIN))
      withdrawn <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (armed && request)
            phase <= PHASE_PENDING;
        end

        PHASE_PENDING: begin
          if (!request)
            phase <= PHASE_IDLE;
          else if (start_march)
            phase <= PHASE_ENTER;
        end

        PHASE_ENTER: begin
          phase <= PHASE_MARCH;
        end

        PHASE_MARCH: begin
          if (march_done)
            phase <= PHASE_DRAIN;
        end

        PHASE_DRAIN: begin
          if (finish_march)
            phase <= PHASE_LEAVE;
        end

        // A request withdrawn during the test gets no acknowledge
        PHASE_LEAVE: begin
          if (request && !withdrawn)
            phase <= PHASE_DONE;
          else if (request)
            phase <= PHASE_PENDING;
          else
            phase <= PHASE_IDLE;
        end

        PHASE_DONE: begin
          if (!request)
            phase <= PHASE_IDLE;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign bist_pending = (phase != PHASE_IDLE) && (phase != PHASE_DONE);

  // --------------------------------------------------------------------------
  // BIST-active register
  // --------------------------------------------------------------------------

  // Both edges of this register fall in cycles where the sequencer issues no
  // access and the engine is held idle, as the macros require.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_active_reg <= 1'b0;
    else if (start_march)
      bist_active_reg <= 1'b1;
    else if (finish_march)
      bist_active_reg <= 1'b0;
  end

  assign bist_active = bist_active_reg;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign has_read    = (element != 3'd0);
  assign has_write   = (element != 3'd5);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  assign is_write       = second_operation || !has_read;
  assign last_operation = second_operation || !has_read || !has_write;
  assign march_done     = (element == 3'(LAST_ELEMENT)) && (counter == '1) && last_operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element          <= '0;
      counter          <= '0;
      second_operation <= 1'b0;
    end else if (start_march) begin
      element          <= '0;
      counter          <= '0;
      second_operation <= 1'b0;
    end else if (phase == PHASE_MARCH) begin
      if (!last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        counter          <= counter + 1'b1;
        if (counter == '1)
          element <= element + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast bus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mem_enable   <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_address      <= '0;
      bist_data         <= 1'b0;
      read_issued       <= 1'b0;
      expect_issued     <= 1'b0;
    end else if (phase == PHASE_MARCH) begin
      bist_mem_enable   <= 1'b1;
      bist_write_enable <= is_write;
      bist_address      <= descending ? ~counter : counter;
      bist_data         <= write_value;
      read_issued       <= !is_write;
      expect_issued     <= read_value;
    end else begin
      bist_mem_enable   <= 1'b0;
      bist_write_enable <= 1'b0;
      read_issued       <= 1'b0;
    end
  end

  // Compare two cycles after the read leaves, when the wrapper holds its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed   <= 1'b0;
      expect_delayed <= 1'b0;
      bist_compare   <= 1'b0;
      bist_expect    <= 1'b0;
    end else begin
      read_delayed   <= read_issued;
      expect_delayed <= expect_issued;
      bist_compare   <= read_delayed;
      bist_expect    <= expect_delayed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_clear <= 1'b0;
    else
      bist_clear <= start_march;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tables_invalidate <= 1'b0;
    else
      tables_invalidate <= finish_march;
  end

  // The fail vector changes only in the leave phase, while the acknowledge is
  // low, and rst_n does not clear it: it holds the last result until the next
  // March C- ends, so the TAP may load it at any time after the acknowledge
  // rose.
  always_ff @(posedge clk) begin
    if (phase == PHASE_LEAVE)
      bist_fail <= macro_fail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_ack <= 1'b0;
    else if (phase == PHASE_LEAVE)
      bist_ack <= request && !withdrawn;
    else if (!request)
      bist_ack <= 1'b0;
  end

endmodule
