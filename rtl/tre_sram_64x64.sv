// ============================================================================
// tre_sram_64x64.sv
// Clip list macro with its BIST comparator
// ============================================================================

module tre_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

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

  localparam int WIDTH = 64;

  logic             read_enable;
  logic             bist_access;
  logic             bist_read_enable;
  logic [WIDTH-1:0] macro_read_data;
  logic             bist_read_issued;
  logic             bist_read_returned;
  logic             bist_mismatch;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  assign read_enable      = mem_enable & ~write_enable;
  assign bist_read_enable = ~bist_write_enable;

  // The BIST sequencer walks 512 addresses for every macro, so everything
  // past word 63 takes no access here.
  assign bist_access      = bist_mem_enable & (bist_address[8:6] == 3'b000);

  RM_IHPSG13_1P_64x64_c2_bm_bist sram (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address[5:0]),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // Read data register, placed beside the macro with no logic ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= macro_read_data;
  end

  // --------------------------------------------------------------------------
  // BIST comparator
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_issued   <= 1'b0;
      bist_read_returned <= 1'b0;
    end else begin
      bist_read_issued   <= bist_enable & bist_access & bist_read_enable;
      bist_read_returned <= bist_read_issued;
    end
  end

  assign bist_mismatch = bist_compare & bist_read_returned & (read_data != {WIDTH{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_mismatch)
      bist_fail <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Kit rule on A_BIST_EN
  // --------------------------------------------------------------------------

  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  // A gated clock can leave its last edge before a reset, so the check starts
  // one edge after reset.
  logic history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      history_valid <= 1'b0;
    else
      history_valid <= 1'b1;
  end

  bist_enable_change_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    history_valid && $changed(bist_enable) |-> !mem_enable && !bist_access && !$past(mem_enable) && !$past(bist_access)
  );

endmodule
