// ============================================================================
// tre_config.sv
// Per-port configuration registers and status flags
// ============================================================================

module tre_config
  import tre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Writes from the ingress parser
  input  logic [1:0]                  write_port,
  input  logic [31:0]                 write_data,
  input  logic                        write_threshold,
  input  logic                        write_tone,
  input  logic [3:0]                  write_tone_slot,
  input  logic                        write_tones_apply,
  input  logic [4:0]                  write_tone_count,
  input  logic                        write_iterations,
  input  logic                        write_steps,

  // Twiddle tables
  input  logic                        twiddle_begin,
  input  logic                        twiddle_complete,
  input  logic                        tables_invalidate,
  output logic                        tables_loaded,

  // Status flags
  input  logic [STATUS_FLAGS-1:0]     status_set,
  output logic [STATUS_FLAGS-1:0]     status,

  // Thresholds for the ingress compare
  output logic [PORTS*15-1:0]         port_thresholds,

  // Configuration of the selected port
  input  logic [1:0]                  select_port,
  output logic [14:0]                 cfg_threshold,
  output logic [4:0]                  cfg_tone_count,
  output logic [MAX_TONES*9-1:0]      cfg_tones,
  output logic [1:0]                  cfg_iterations,
  output logic [15:0]                 cfg_step_initial,
  output logic [15:0]                 cfg_step_minimum,
  output logic [16:0]                 cfg_recip
);

  logic [MAX_TONES*9-1:0] staged_tones;
  logic [MAX_TONES*9-1:0] written_tones;

  logic [14:0]            threshold     [PORTS];
  logic [4:0]             tone_count    [PORTS];
  logic [MAX_TONES*9-1:0] tones         [PORTS];
  logic [1:0]             iterations    [PORTS];
  logic [15:0]            step_initial  [PORTS];
  logic [15:0]            step_minimum  [PORTS];

  // --------------------------------------------------------------------------
  // Tone staging
  // --------------------------------------------------------------------------

  // A tones packet is collected here and copied to its port only once it has
  // arrived whole, so a short or bad packet leaves the port unchanged.
  // Slots are written through a decoder, since a variable part-select comes
  // back from synthesis's reading as a shift that the simulator misreads.
  always_comb begin
    written_tones = staged_tones;
    for (int slot = 0; slot < MAX_TONES; slot++)
      if (write_tone && write_tone_slot == 4'(slot))
        written_tones[slot*9 +: 9] = write_data[8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staged_tones <= '0;
    else if (write_tone)
      staged_tones <= written_tones;
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < PORTS; port++) begin : port_registers

    logic                   port_write;
    logic                   port_clock;
    logic [MAX_TONES*9-1:0] applied_tones;
    logic [14:0]            port_threshold;
    logic [4:0]             port_tone_count;
    logic [MAX_TONES*9-1:0] port_tones;
    logic [1:0]             port_iterations;
    logic [15:0]            port_step_initial;
    logic [15:0]            port_step_minimum;

    assign port_write = (write_port == port)
                      & (write_threshold | write_tones_apply | write_iterations | write_steps);

    tre_clock_gate port_gate (
      .clk       (clk),
      .enable    (port_write),
      .scan_en   (scan_en),
      .gated_clk (port_clock)
    );

    // Unused slots are cleared
    always_comb begin
      for (int slot = 0; slot < MAX_TONES; slot++)
        applied_tones[slot*9 +: 9] = (slot < write_tone_count) ? written_tones[slot*9 +: 9] : 9'd0;
    end

    always_ff @(posedge port_clock or negedge rst_n) begin
      if (!rst_n) begin
        port_threshold    <= RESET_THRESHOLD;
        port_tone_count   <= '0;
        port_tones        <= '0;
        port_iterations   <= '0;
        port_step_initial <= RESET_STEP_INITIAL;
        port_step_minimum <= RESET_STEP_MINIMUM;
      end else if (port_write) begin
        if (write_threshold)
          port_threshold <= write_data[14:0];

        if (write_tones_apply) begin
          port_tone_count <= write_tone_count;
          port_tones      <= applied_tones;
        end

        if (write_iterations)
          port_iterations <= write_data[1:0];

        if (write_steps) begin
          port_step_initial <= write_data[15:0];
          port_step_minimum <= write_data[31:16];
        end
      end
    end

    assign threshold[port]    = port_threshold;
    assign tone_count[port]   = port_tone_count;
    assign tones[port]        = port_tones;
    assign iterations[port]   = port_iterations;
    assign step_initial[port] = port_step_initial;
    assign step_minimum[port] = port_step_minimum;

    assign port_thresholds[port*15 +: 15] = threshold[port];

  end

  // --------------------------------------------------------------------------
  // Selected port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold    <= RESET_THRESHOLD;
      cfg_tone_count   <= '0;
      cfg_tones        <= '0;
      cfg_iterations   <= '0;
      cfg_step_initial <= RESET_STEP_INITIAL;
      cfg_step_minimum <= RESET_STEP_MINIMUM;
    end else begin
      cfg_threshold    <= threshold[select_port];
      cfg_tone_count   <= tone_count[select_port];
      cfg_tones        <= tones[select_port];
      cfg_iterations   <= iterations[select_port];
      cfg_step_initial <= step_initial[select_port];
      cfg_step_minimum <= step_minimum[select_port];
    end
  end

  // Reciprocal of the tone count, floor((65536 + floor(T/2)) / T)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_recip <= '0;
    else begin
      case (tone_count[select_port])
        5'd1:    cfg_recip <= 17'd65536;
        5'd2:    cfg_recip <= 17'd32768;
        5'd3:    cfg_recip <= 17'd21845;
        5'd4:    cfg_recip <= 17'd16384;
        5'd5:    cfg_recip <= 17'd13107;
        5'd6:    cfg_recip <= 17'd10923;
        5'd7:    cfg_recip <= 17'd9362;
        5'd8:    cfg_recip <= 17'd8192;
        5'd9:    cfg_recip <= 17'd7282;
        5'd10:   cfg_recip <= 17'd6554;
        5'd11:   cfg_recip <= 17'd5958;
        5'd12:   cfg_recip <= 17'd5461;
        5'd13:   cfg_recip <= 17'd5041;
        5'd14:   cfg_recip <= 17'd4681;
        5'd15:   cfg_recip <= 17'd4369;
        5'd16:   cfg_recip <= 17'd4096;
        default: cfg_recip <= 17'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tables loaded
  // --------------------------------------------------------------------------

  // The tables count as not loaded from the first beat of a twiddle load, so
  // a short load leaves them marked not loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tables_loaded <= 1'b0;
    else if (tables_invalidate | twiddle_begin)
      tables_loaded <= 1'b0;
    else if (twiddle_complete)
      tables_loaded <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Status flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= '0;
    else
      status <= status | status_set;
  end

endmodule
