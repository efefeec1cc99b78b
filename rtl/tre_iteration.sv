// ============================================================================
// tre_iteration.sv    Job hand-off, pass sequencing and iteration count
// ============================================================================

module tre_iteration (
  input  logic        clk,
  input  logic        rst_n,

  // Job hand-off
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [6:0]  job_clip_count,
  output logic        job_start,
  output logic        job_done,

  // Configuration
  input  logic [4:0]  cfg_tone_count,
  input  logic [1:0]  cfg_iterations,
  input  logic        tables_loaded,
  output logic        bypass_no_tables,

  // Passes
  output logic        projection_start,
  output logic [6:0]  clip_count,
  input  logic        projection_issued,
  output logic        correction_start,
  input  logic        correction_done,
  input  logic [6:0]  clip_count_next,

  // Performance
  output logic [11:0] iteration_cycles_max
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    CHECK,
    NEXT,
    PROJECT,
    CORRECT,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  iteration;
  logic [11:0] iteration_cycles;
  logic        bypass;

  assign job_start = job_ready & job_valid;
  assign bypass    = cfg_tone_count == 5'd0 || cfg_iterations == 2'd0 || !tables_loaded;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      job_ready        <= 1'b0;
      job_done         <= 1'b0;
      bypass_no_tables <= 1'b0;
      projection_start <= 1'b0;
      correction_start <= 1'b0;
      clip_count       <= '0;
      iteration        <= '0;
    end else begin
      job_ready        <= 1'b0;
      job_done         <= 1'b0;
      bypass_no_tables <= 1'b0;
      projection_start <= 1'b0;
      correction_start <= 1'b0;

      case (state)
        IDLE: begin
          if (job_valid) begin
            job_ready <= 1'b1;
            state     <= TAKE;
          end
        end

        TAKE: begin
          clip_count <= job_clip_count;
          state      <= job_valid ? CHECK : IDLE;
        end

        CHECK: begin
          iteration <= '0;
          if (bypass) begin
            bypass_no_tables <= !tables_loaded && cfg_tone_count != 5'd0 && cfg_iterations != 2'd0;
            state            <= FINISH;
          end else begin
            state <= NEXT;
          end
        end

        // An empty list would leave the symbol as it is, so the job ends early.
        NEXT: begin
          if (iteration == cfg_iterations || clip_count == 7'd0) begin
            state <= FINISH;
          end else begin
            projection_start <= 1'b1;
            state            <= PROJECT;
          end
        end

        PROJECT: begin
          if (projection_issued) begin
            correction_start <= 1'b1;
            state            <= CORRECT;
          end
        end

        CORRECT: begin
          if (correction_done) begin
            clip_count <= clip_count_next;
            iteration  <= iteration + 2'd1;
            state      <= NEXT;
          end
        end

        FINISH: begin
          job_done <= 1'b1;
          state    <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Longest iteration
  // --------------------------------------------------------------------------

  // Counted from the projection start to the end of the correction pass,
  // whose last step is the clip test and list write of the last sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_cycles     <= '0;
      iteration_cycles_max <= '0;
    end else begin
      if (projection_start)
        iteration_cycles <= 12'd1;
      else if ((state == PROJECT || state == CORRECT) && iteration_cycles != 12'hfff)
        iteration_cycles <= iteration_cycles + 12'd1;

      if (state == CORRECT && correction_done && iteration_cycles > iteration_cycles_max)
        iteration_cycles_max <= iteration_cycles;
    end
  end

endmodule
