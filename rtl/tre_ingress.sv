// ============================================================================
// tre_ingress.sv
// Input stream parser, threshold compare and first clip list
// ============================================================================

module tre_ingress
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Input stream
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [31:0]             in_data,
  input  logic [1:0]              in_port,
  input  logic                    in_cfg,
  input  logic                    in_last,

  // Frame holds
  input  logic                    bist_hold,
  input  logic [PORTS-1:0]        port_busy,
  input  logic                    load_available,
  output logic                    idle,

  // Load buffer
  output logic                    load_start,
  output logic [1:0]              load_port,
  output logic                    load_mem_enable,
  output logic [8:0]              load_address,
  output logic [31:0]             load_write_data,
  output logic                    load_complete,
  output logic                    load_abort,
  output logic [6:0]              load_clip_count,
  output logic [39:0]             load_energy,

  // Clip list
  output logic                    clip_request,
  input  logic                    clip_grant,
  output logic [5:0]              clip_address,
  output logic [31:0]             clip_write_data,

  // Configuration
  input  logic [PORTS*15-1:0]     port_thresholds,
  output logic [1:0]              config_port,
  output logic [31:0]             config_data,
  output logic                    config_threshold,
  output logic                    config_tone,
  output logic [3:0]              config_tone_slot,
  output logic                    config_tones_apply,
  output logic [4:0]              config_tone_count,
  output logic                    config_iterations,
  output logic                    config_steps,
  output logic                    twiddle_begin,
  output logic                    twiddle_complete,
  output logic [STATUS_FLAGS-1:0] status_set,

  // Twiddle broadcast
  output logic                    twiddle_write,
  output logic [7:0]              twiddle_address,
  output logic [31:0]             twiddle_data
);

  localparam int BEAT_WIDTH = 36;
  localparam int FIFO_DEPTH = 8;

  typedef enum logic [1:0] {
    FRAME,
    SYMBOL,
    PACKET,
    DISCARD
  } parse_state_t;

  typedef enum logic [1:0] {
    KIND_TONES,
    KIND_STEPS,
    KIND_TWIDDLE
  } packet_kind_t;

  // Skid buffer
  logic [BEAT_WIDTH-1:0]  skid_beat [2];
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   push;
  logic                   pop;

  logic [31:0]            head_data;
  logic [1:0]             head_port;
  logic                   head_cfg;
  logic                   head_last;
  logic                   head_valid;
  logic [3:0]             head_type;

  // Parser
  parse_state_t           state;
  parse_state_t           state_next;
  packet_kind_t           packet_kind;
  logic [8:0]             beat_count;
  logic [8:0]             packet_length;
  logic                   packet_bad;
  logic                   tone_zero;
  logic [1:0]             symbol_port;
  logic                   closing;

  logic                   packet_ready;
  logic                   frame_ready;
  logic                   clip_room;
  logic                   symbol_write;
  logic                   symbol_final;
  logic                   symbol_short;
  logic                   packet_final;
  logic                   abort;
  logic                   datapath_enable;
  logic                   datapath_clock;

  // Compare and energy pipeline
  logic                   compare_valid;
  logic [31:0]            compare_samples;
  logic [9:0]             compare_index;
  logic [14:0]            threshold;
  logic [14:0]            head_threshold;
  logic [1:0]             clip_now;
  logic [15:0]            error_now [2];
  logic [15:0]            magnitude_now [2];
  logic [6:0]             clip_count;
  logic [6:0]             clip_count_next;

  logic                   record_valid;
  logic [1:0]             record_clip;
  logic [15:0]            record_error [2];
  logic [15:0]            record_magnitude [2];
  logic [6:0]             record_position [2];
  logic [9:0]             record_index;
  logic [1:0]             record_push;

  logic                   partial_valid;
  logic [15:0]            partial_high [2];
  logic [15:0]            partial_cross [2];
  logic [15:0]            partial_low [2];
  logic                   term_valid;
  logic [30:0]            energy_term [2];
  logic [19:0]            energy_low;
  logic [19:0]            energy_high;
  logic [1:0]             energy_carry;

  // Clip FIFO
  logic [31:0]            fifo_entry [FIFO_DEPTH];
  logic [31:0]            push_entry [2];
  logic [2:0]             fifo_write_pointer;
  logic [2:0]             fifo_read_pointer;
  logic [3:0]             fifo_count;
  logic [4:0]             fifo_reserved;
  logic                   fifo_pop;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign push = in_valid & in_ready;

  assign head_data  = skid_beat[0][31:0];
  assign head_port  = skid_beat[0][33:32];
  assign head_cfg   = skid_beat[0][34];
  assign head_last  = skid_beat[0][35];
  assign head_valid = (skid_count != 2'd0);
  assign head_type  = head_data[31:28];

  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat[0] <= '0;
      skid_beat[1] <= '0;
      skid_count   <= '0;
      in_ready     <= 1'b0;
    end else begin
      if (pop)
        skid_beat[0] <= (skid_count == 2'd2) ? skid_beat[1] : {in_last, in_cfg, in_port, in_data};
      else if (push && skid_count == 2'd0)
        skid_beat[0] <= {in_last, in_cfg, in_port, in_data};

      if (push && skid_count_next == 2'd2)
        skid_beat[1] <= {in_last, in_cfg, in_port, in_data};

      skid_count <= skid_count_next;
      in_ready   <= (skid_count_next != 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Frame decisions
  // --------------------------------------------------------------------------

  always_comb begin
    case (head_type)
      PACKET_THRESHOLD,
      PACKET_TONES,
      PACKET_ITERATIONS,
      PACKET_STEP_LIMITS: packet_ready = !port_busy[head_port];
      PACKET_TWIDDLE:     packet_ready = !(|port_busy);
      default:            packet_ready = 1'b1;
    endcase
  end

  // A symbol waits out the cycle in which a threshold write is still on its
  // way into the configuration, since its threshold is taken at its first beat.
  assign frame_ready = !bist_hold
                    && (head_cfg ? packet_ready : (head_last || (load_available && !config_threshold)));

  // Room for two clip entries of every beat between the skid and the FIFO
  assign fifo_reserved = {1'b0, fifo_count} + {2'b0, compare_valid, 1'b0} + {2'b0, record_valid, 1'b0};
  assign clip_room     = (clip_count == 7'd64) || (fifo_reserved <= 5'(FIFO_DEPTH - 2));

  always_comb begin
    case (state)
      FRAME:   pop = head_valid && frame_ready;
      SYMBOL:  pop = head_valid && clip_room;
      default: pop = head_valid;
    endcase
  end

  assign load_start    = pop && (state == FRAME) && !head_cfg && !head_last;
  assign load_port     = head_port;

  assign symbol_final  = (beat_count == 9'd511);
  assign symbol_short  = pop && (state == SYMBOL) && !symbol_final && head_last;
  assign symbol_write  = load_start || (pop && (state == SYMBOL) && !symbol_short);
  assign abort         = symbol_short;

  assign packet_final  = (beat_count == packet_length - 9'd1);
  assign tone_zero     = (head_data[8:0] == 9'd0);

  // --------------------------------------------------------------------------
  // Parser state
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;

    if (pop) begin
      case (state)
        FRAME: begin
          if (!head_cfg)
            state_next = head_last ? FRAME : SYMBOL;
          else begin
            case (head_type)
              PACKET_TONES: begin
                if (head_last)
                  state_next = FRAME;
                else if (head_data[4:0] == 5'd0 || head_data[4:0] > 5'd16)
                  state_next = DISCARD;
                else
                  state_next = PACKET;
              end
              PACKET_STEP_LIMITS,
              PACKET_TWIDDLE: state_next = head_last ? FRAME : PACKET;
              default:        state_next = head_last ? FRAME : DISCARD;
            endcase
          end
        end

        SYMBOL: begin
          if (symbol_final)
            state_next = head_last ? FRAME : DISCARD;
          else if (head_last)
            state_next = FRAME;
        end

        PACKET: begin
          if (packet_final)
            state_next = head_last ? FRAME : DISCARD;
          else if (head_last)
            state_next = FRAME;
        end

        DISCARD: begin
          if (head_last)
            state_next = FRAME;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= FRAME;
      packet_kind   <= KIND_TONES;
      packet_length <= '0;
      packet_bad    <= 1'b0;
      beat_count    <= '0;
      symbol_port   <= '0;
      config_port   <= '0;
    end else begin
      state <= state_next;

      if (pop && state == FRAME) begin
        packet_bad <= 1'b0;

        if (head_cfg) begin
          beat_count  <= 9'd0;
          config_port <= head_port;
        end else begin
          beat_count  <= 9'd1;
          symbol_port <= head_port;
        end

        case (head_type)
          PACKET_TONES: begin
            packet_kind   <= KIND_TONES;
            packet_length <= {4'd0, head_data[4:0]};
          end
          PACKET_STEP_LIMITS: begin
            packet_kind   <= KIND_STEPS;
            packet_length <= 9'd1;
          end
          PACKET_TWIDDLE: begin
            packet_kind   <= KIND_TWIDDLE;
            packet_length <= 9'(TWIDDLE_WORDS);
          end
          default: ;
        endcase
      end else if (pop && (state == SYMBOL || state == PACKET)) begin
        beat_count <= beat_count + 9'd1;
        packet_bad <= packet_bad | tone_zero;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and status pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_threshold   <= 1'b0;
      config_tone        <= 1'b0;
      config_tone_slot   <= '0;
      config_tones_apply <= 1'b0;
      config_tone_count  <= '0;
      config_iterations  <= 1'b0;
      config_steps       <= 1'b0;
      twiddle_begin      <= 1'b0;
      twiddle_complete   <= 1'b0;
      twiddle_write      <= 1'b0;
      twiddle_address    <= '0;
      status_set         <= '0;
    end else begin
      config_threshold   <= 1'b0;
      config_tone        <= 1'b0;
      config_tones_apply <= 1'b0;
      config_iterations  <= 1'b0;
      config_steps       <= 1'b0;
      twiddle_begin      <= 1'b0;
      twiddle_complete   <= 1'b0;
      twiddle_write      <= 1'b0;
      status_set         <= '0;

      if (pop) begin
        case (state)

          // Header or first sample beat
          FRAME: begin
            if (!head_cfg) begin
              if (head_last)
                status_set[FLAG_SHORT_SYMBOL] <= 1'b1;
            end else begin
              case (head_type)
                PACKET_THRESHOLD: begin
                  config_threshold             <= 1'b1;
                  status_set[FLAG_LONG_PACKET] <= !head_last;
                end
                PACKET_ITERATIONS: begin
                  config_iterations            <= 1'b1;
                  status_set[FLAG_LONG_PACKET] <= !head_last;
                end
                PACKET_TONES: begin
                  if (head_data[4:0] > 5'd16)
                    status_set[FLAG_BAD_VALUE] <= 1'b1;
                  else if (head_data[4:0] == 5'd0) begin
                    config_tones_apply           <= 1'b1;
                    config_tone_count            <= 5'd0;
                    status_set[FLAG_LONG_PACKET] <= !head_last;
                  end else if (head_last)
                    status_set[FLAG_SHORT_PACKET] <= 1'b1;
                end
                PACKET_STEP_LIMITS: begin
                  status_set[FLAG_SHORT_PACKET] <= head_last;
                end
                PACKET_TWIDDLE: begin
                  twiddle_begin                 <= 1'b1;
                  status_set[FLAG_SHORT_PACKET] <= head_last;
                end
                default: begin
                  status_set[FLAG_UNKNOWN_PACKET] <= 1'b1;
                end
              endcase
            end
          end

          // Sample beats
          SYMBOL: begin
            if (head_port != symbol_port)
              status_set[FLAG_PORT_CHANGE] <= 1'b1;

            if (symbol_final)
              status_set[FLAG_LONG_SYMBOL] <= !head_last;
            else if (head_last)
              status_set[FLAG_SHORT_SYMBOL] <= 1'b1;
          end

          // Packet body
          PACKET: begin
            case (packet_kind)
              KIND_TONES: begin
                config_tone      <= 1'b1;
                config_tone_slot <= beat_count[3:0];
              end
              KIND_TWIDDLE: begin
                twiddle_write   <= 1'b1;
                twiddle_address <= beat_count[7:0];
              end
              default: ;
            endcase

            if (packet_final) begin
              status_set[FLAG_LONG_PACKET] <= !head_last;

              case (packet_kind)
                KIND_TONES: begin
                  if (packet_bad || tone_zero)
                    status_set[FLAG_BAD_VALUE] <= 1'b1;
                  else begin
                    config_tones_apply <= 1'b1;
                    config_tone_count  <= packet_length[4:0];
                  end
                end
                KIND_STEPS:   config_steps     <= 1'b1;
                KIND_TWIDDLE: twiddle_complete <= 1'b1;
                default: ;
              endcase
            end else if (head_last)
              status_set[FLAG_SHORT_PACKET] <= 1'b1;
          end

          default: ;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  // Every register on this clock loads only while a beat waits in the skid
  // buffer or moves down the compare pipeline.
  assign datapath_enable = head_valid | compare_valid | record_valid | partial_valid | term_valid
                         | (energy_carry != 2'd0);

  tre_clock_gate datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clock)
  );

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_data     <= '0;
      threshold       <= RESET_THRESHOLD;
      twiddle_data    <= '0;
      load_address    <= '0;
      load_write_data <= '0;
      compare_samples <= '0;
      compare_index   <= '0;
    end else if (pop) begin
      config_data     <= head_data;
      twiddle_data    <= head_data;
      load_address    <= (state == FRAME) ? 9'd0 : beat_count;
      load_write_data <= head_data;
      compare_samples <= head_data;
      compare_index   <= (state == FRAME) ? 10'd0 : {beat_count, 1'b0};

      if (load_start)
        threshold <= head_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_mem_enable <= 1'b0;
      compare_valid   <= 1'b0;
      record_valid    <= 1'b0;
      partial_valid   <= 1'b0;
      term_valid      <= 1'b0;
      closing         <= 1'b0;
      load_complete   <= 1'b0;
      load_abort      <= 1'b0;
    end else begin
      load_mem_enable <= symbol_write;
      compare_valid   <= symbol_write;
      record_valid    <= compare_valid & !abort;
      partial_valid   <= record_valid & !abort;
      term_valid      <= partial_valid & !abort;
      load_abort      <= abort;
      load_complete   <= 1'b0;

      if (pop && state == SYMBOL && symbol_final)
        closing <= 1'b1;
      else if (closing && !compare_valid && !record_valid && !partial_valid && !term_valid
               && energy_carry == 2'd0 && fifo_count == 4'd0) begin
        closing       <= 1'b0;
        load_complete <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Threshold compare
  // --------------------------------------------------------------------------

  always_comb begin
    head_threshold = '0;
    for (int port = 0; port < 4; port++)
      if (head_port == 2'(port))
        head_threshold = port_thresholds[port*15 +: 15];
  end

  for (genvar sample = 0; sample < 2; sample++) begin : compare

    logic signed [16:0] value;
    logic signed [16:0] above;
    logic signed [16:0] below;
    logic [15:0]        under;

    assign value = {compare_samples[sample*16 + 15], compare_samples[sample*16 +: 16]};
    assign above = value - $signed({2'b00, threshold});
    assign below = value + $signed({2'b00, threshold});
    assign under = 16'(-$signed({2'b00, threshold}) - value);

    assign clip_now[sample]  = (above > 17'sd0) || (below < 17'sd0);
    assign error_now[sample] = (above > 17'sd0) ? above[15:0]
                             : (below < 17'sd0) ? below[15:0]
                             : 16'd0;

    // An error of -32768 has a magnitude of 32768, so 16 unsigned bits
    assign magnitude_now[sample] = (above > 17'sd0) ? above[15:0]
                                 : (below < 17'sd0) ? under[15:0]
                                 : 16'd0;

  end

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_clip         <= '0;
      record_error[0]     <= '0;
      record_error[1]     <= '0;
      record_magnitude[0] <= '0;
      record_magnitude[1] <= '0;
      record_index        <= '0;
    end else if (compare_valid) begin
      record_clip         <= clip_now;
      record_error[0]     <= error_now[0];
      record_error[1]     <= error_now[1];
      record_magnitude[0] <= magnitude_now[0];
      record_magnitude[1] <= magnitude_now[1];
      record_index        <= compare_index;
    end
  end

  // --------------------------------------------------------------------------
  // List positions
  // --------------------------------------------------------------------------

  // Positions saturate at the list length
  always_comb begin
    record_position[0] = clip_count;
    record_position[1] = clip_count + {6'd0, record_clip[0]};
    clip_count_next    = clip_count + {6'd0, record_clip[0]} + {6'd0, record_clip[1]};
    if (clip_count_next > 7'd64)
      clip_count_next = 7'd64;
  end

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n)
      clip_count <= '0;
    else if (load_start)
      clip_count <= '0;
    else if (record_valid)
      clip_count <= clip_count_next;
  end

  // --------------------------------------------------------------------------
  // Clipped energy
  // --------------------------------------------------------------------------

  // Each square is built from three 8 x 8 products of the magnitude's bytes
  // and summed over the following stages, because a 16 x 16 square and a
  // 40-bit sum do not fit one cycle together at the slow corner. The high and
  // low products do not overlap, so a term takes a single add.
  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int sample = 0; sample < 2; sample++) begin
        partial_high[sample]  <= '0;
        partial_cross[sample] <= '0;
        partial_low[sample]   <= '0;
        energy_term[sample]   <= '0;
      end
    end else begin
      for (int sample = 0; sample < 2; sample++) begin
        if (record_valid) begin
          partial_high[sample]  <= record_magnitude[sample][15:8] * record_magnitude[sample][15:8];
          partial_cross[sample] <= record_magnitude[sample][15:8] * record_magnitude[sample][7:0];
          partial_low[sample]   <= record_magnitude[sample][7:0]  * record_magnitude[sample][7:0];
        end

        if (partial_valid)
          energy_term[sample] <= {partial_high[sample][14:0], partial_low[sample]}
                               + {6'd0, partial_cross[sample], 9'd0};
      end
    end
  end

  // The accumulator is two 20-bit halves with the carry between them taken a
  // cycle late, so the sum of a symbol is complete one cycle after its last
  // terms.
  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_low   <= '0;
      energy_high  <= '0;
      energy_carry <= '0;
    end else if (load_start) begin
      energy_low   <= '0;
      energy_high  <= '0;
      energy_carry <= '0;
    end else begin
      if (term_valid)
        {energy_carry, energy_low} <= {2'd0, energy_low}
                                    + {2'd0, energy_term[0][19:0]}
                                    + {2'd0, energy_term[1][19:0]};
      else
        energy_carry <= '0;

      if (term_valid)
        energy_high <= energy_high
                     + {9'd0, energy_term[0][30:20]}
                     + {9'd0, energy_term[1][30:20]}
                     + {18'd0, energy_carry};
      else if (energy_carry != 2'd0)
        energy_high <= energy_high + {18'd0, energy_carry};
    end
  end

  assign load_clip_count = clip_count;
  assign load_energy     = {energy_high, energy_low};

  // --------------------------------------------------------------------------
  // Clip FIFO
  // --------------------------------------------------------------------------

  assign record_push[0] = record_valid && record_clip[0] && (record_position[0] < 7'd64);
  assign record_push[1] = record_valid && record_clip[1] && (record_position[1] < 7'd64);

  assign push_entry[0] = {record_position[0][5:0], record_index,         record_error[0]};
  assign push_entry[1] = {record_position[1][5:0], record_index | 10'd1, record_error[1]};

  assign clip_request    = (fifo_count != 4'd0);
  assign fifo_pop        = clip_request && clip_grant;
  assign clip_address    = fifo_entry[fifo_read_pointer][31:26];
  assign clip_write_data = {6'd0, fifo_entry[fifo_read_pointer][25:0]};

  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++)
        fifo_entry[entry] <= '0;
    end else begin
      if (record_push[0])
        fifo_entry[fifo_write_pointer] <= push_entry[0];

      if (record_push[1])
        fifo_entry[fifo_write_pointer + {2'd0, record_push[0]}] <= push_entry[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else if (abort) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {2'd0, record_push[0]} + {2'd0, record_push[1]};
      fifo_read_pointer  <= fifo_read_pointer + {2'd0, fifo_pop};
      fifo_count         <= fifo_count + {3'd0, record_push[0]} + {3'd0, record_push[1]} - {3'd0, fifo_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  assign idle = (state == FRAME) && !closing && (fifo_count == 4'd0)
             && !compare_valid && !record_valid && !partial_valid && !term_valid && (energy_carry == 2'd0)
             && !load_mem_enable && !twiddle_write && !load_complete && !load_abort;

endmodule
