// ============================================================================
// tre_lane.sv    MAC lane with twiddle table and phase unit
// ============================================================================

module tre_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Phase bus
  input  logic        phase_valid,
  input  logic        phase_correction,
  input  logic        phase_twiddle,
  input  logic [9:0]  phase_index,
  input  logic [8:0]  phase_tone,
  input  logic [8:0]  slot_tone,

  // Value bus
  input  logic        value_valid,
  input  logic        value_first,
  input  logic        value_last,
  input  logic        value_correction,
  input  logic [15:0] value_a,
  input  logic [15:0] value_b,

  // Lane result
  input  logic        result_select_b,
  output logic [23:0] result,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic               lane_clk;
  logic               lane_busy;
  logic               clock_enable;
  logic               enable_extended;

  logic               input_valid;
  logic               input_correction;
  logic               input_twiddle;
  logic [9:0]         input_index;
  logic [8:0]         input_tone;
  logic [8:0]         lane_tone;

  logic [9:0]         sample_index;
  logic [8:0]         tone_index;
  logic               phase_ready;
  logic [9:0]         phase;

  logic               table_enable;
  logic [7:0]         table_address;
  logic [31:0]        table_read_data;
  logic               access_valid;
  logic               returned_valid;
  logic [1:0]         access_quadrant;
  logic [1:0]         returned_quadrant;

  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] cos_next;
  logic signed [15:0] sin_next;
  logic signed [15:0] cos_value;
  logic signed [15:0] sin_value;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_correction;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;

  logic signed [31:0] full_product_a;
  logic signed [31:0] full_product_b;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_correction;
  logic signed [16:0] product_a;
  logic signed [16:0] product_b;

  logic signed [23:0] sum_a;
  logic signed [23:0] sum_b;
  logic signed [23:0] accumulator_a;
  logic signed [23:0] accumulator_b;
  logic signed [23:0] hold;
  logic               select_b;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The enable comes from the source ends of the buses, one cycle ahead of
  // the lane registers, and stays on while any stage of the lane is busy.
  assign lane_busy = input_valid | input_twiddle | phase_ready | access_valid | returned_valid
                   | operand_valid | product_valid;

  assign clock_enable = phase_valid | phase_twiddle | value_valid | lane_busy | bist_enable | bist_clear;

  // The gate stays open one edge longer, and for one edge after reset, so the
  // table always sees a clock edge without access before and after A_BIST_EN
  // changes, as the kit requires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_extended <= 1'b1;
    else
      enable_extended <= clock_enable;
  end

  tre_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable | enable_extended),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Phase bus register
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid      <= 1'b0;
      input_correction <= 1'b0;
      input_twiddle    <= 1'b0;
      input_index      <= '0;
      input_tone       <= '0;
      lane_tone        <= '0;
    end else begin
      input_valid      <= phase_valid;
      input_correction <= phase_correction;
      input_twiddle    <= phase_twiddle;
      input_index      <= phase_index;
      input_tone       <= phase_tone;
      lane_tone        <= slot_tone;
    end
  end

  // --------------------------------------------------------------------------
  // Phase unit
  // --------------------------------------------------------------------------

  // The lane owns the tone in projection and the sample in correction.
  assign sample_index = input_correction ? input_index + 10'(LANE) : input_index;
  assign tone_index   = input_correction ? input_tone : lane_tone;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ready <= 1'b0;
      phase       <= '0;
    end else begin
      phase_ready <= input_valid;
      phase       <= 10'(tone_index * sample_index);
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle table
  // --------------------------------------------------------------------------

  // A twiddle load writes straight from the bus registers, and the value
  // register holds the table word then.
  assign table_enable  = phase_ready | input_twiddle;
  assign table_address = input_twiddle ? input_index[7:0] : phase[7:0];

  tre_sram_256x32 u_table (
    .clk               (lane_clk),
    .rst_n             (rst_n),
    .mem_enable        (table_enable),
    .write_enable      (input_twiddle),
    .address           (table_address),
    .write_data        ({operand_b, operand_a}),
    .read_data         (table_read_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid      <= 1'b0;
      returned_valid    <= 1'b0;
      access_quadrant   <= '0;
      returned_quadrant <= '0;
    end else begin
      access_valid      <= phase_ready;
      returned_valid    <= access_valid;
      access_quadrant   <= phase[9:8];
      returned_quadrant <= access_quadrant;
    end
  end

  // --------------------------------------------------------------------------
  // Quadrant mapping
  // --------------------------------------------------------------------------

  assign table_cos = table_read_data[15:0];
  assign table_sin = table_read_data[31:16];

  always_comb begin
    case (returned_quadrant)
      2'd0: begin
        cos_next = table_cos;
        sin_next = table_sin;
      end
      2'd1: begin
        cos_next = -table_sin;
        sin_next = table_cos;
      end
      2'd2: begin
        cos_next = -table_cos;
        sin_next = -table_sin;
      end
      default: begin
        cos_next = table_sin;
        sin_next = -table_cos;
      end
    endcase
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_value <= '0;
      sin_value <= '0;
    end else begin
      cos_value <= cos_next;
      sin_value <= sin_next;
    end
  end

  // --------------------------------------------------------------------------
  // Value bus register
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid      <= 1'b0;
      operand_first      <= 1'b0;
      operand_last       <= 1'b0;
      operand_correction <= 1'b0;
      operand_a          <= '0;
      operand_b          <= '0;
    end else begin
      operand_valid      <= value_valid;
      operand_first      <= value_first;
      operand_last       <= value_last;
      operand_correction <= value_correction;
      operand_a          <= value_a;
      operand_b          <= value_b;
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  assign full_product_a = operand_a * cos_value;
  assign full_product_b = operand_b * sin_value;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid      <= 1'b0;
      product_first      <= 1'b0;
      product_last       <= 1'b0;
      product_correction <= 1'b0;
      product_a          <= '0;
      product_b          <= '0;
    end else begin
      product_valid      <= operand_valid;
      product_first      <= operand_first;
      product_last       <= operand_last;
      product_correction <= operand_correction;
      product_a          <= full_product_a[31:15];
      product_b          <= full_product_b[31:15];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // In correction both products go into accumulator A.
  assign sum_a = (product_first ? 24'sd0 : accumulator_a) + 24'(product_a)
               + (product_correction ? 24'(product_b) : 24'sd0);
  assign sum_b = (product_first ? 24'sd0 : accumulator_b) + 24'(product_b);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_a <= '0;
      accumulator_b <= '0;
      hold          <= '0;
    end else if (product_valid) begin
      accumulator_a <= sum_a;
      if (!product_correction)
        accumulator_b <= sum_b;
      if (product_last)
        hold <= sum_a;
    end
  end

  // --------------------------------------------------------------------------
  // Lane result
  // --------------------------------------------------------------------------

  // The select runs on the free clock, because it changes while the lane is gated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_b <= 1'b0;
    else
      select_b <= result_select_b;
  end

  assign result = select_b ? accumulator_b : hold;

endmodule
