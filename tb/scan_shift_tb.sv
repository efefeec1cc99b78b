// =============================================================================
// scan_shift_tb.sv    Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS          = 8;
  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam int  PATTERN_SHIFTS  = 200;
  localparam int  MAX_FLOPS       = 4000;

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------

  // +flopsN gives the flops of chain N, and +fallingN=1 says that its last
  // flop takes the falling edge.
  int flops   [CHAINS];
  int falling [CHAINS];
  int delay   [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      falling[chain] = 0;
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]) ||
          flops[chain] < 1 || flops[chain] > MAX_FLOPS)
        $fatal(1, "SCAN SHIFT FAIL no length for chain %0d", chain);
      void'($value$plusargs($sformatf("falling%0d=%%d", chain), falling[chain]));
      delay[chain] = flops[chain] - falling[chain];
      longest      = delay[chain] > longest ? delay[chain] : longest;
    end
  end

  // ---------------------------------------------------------------------------
  // Design in shift
  // ---------------------------------------------------------------------------

  logic       clk_core    = 1'b0;
  logic       rst_n       = 1'b0;
  logic       jtag_trst_n = 1'b0;
  logic [7:0] scan_in     = '0;
  logic [7:0] scan_out;

  initial forever #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // In test_mode the TAP runs on clk_core, so jtag_tck stays low.
  listowel_tre dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (),
    .in_data     (32'd0),
    .in_port     (2'd0),
    .in_cfg      (1'b0),
    .in_last     (1'b0),
    .out_valid   (),
    .out_ready   (1'b0),
    .out_data    (),
    .out_port    (),
    .out_last    (),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (),
    .jtag_trst_n (jtag_trst_n),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // One pseudo-random stream a chain, from a 16-bit maximal LFSR
  function automatic logic [15:0] advance(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are read a quarter period before each rising
  // edge. A last flop on the falling edge has shown its bit by then, half a
  // cycle early, which delay allows for.
  logic [15:0] state [CHAINS];
  int          errors = 0;

  initial begin
    // After the lengths are read
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 16'hACE1 + 16'(chain * 977);

    // Reset with test_mode high, which bypasses the reset synchronizer
    repeat (4) @(posedge clk_core);
    #(SHIFT_PERIOD_NS / 4.0);
    rst_n       = 1'b1;
    jtag_trst_n = 1'b1;
    @(posedge clk_core);

    for (int shift = 0; shift < longest + PATTERN_SHIFTS; shift++) begin
      @(negedge clk_core);
      #(SHIFT_PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
        state[chain] = advance(state[chain]);
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      found = -1;
      for (int shift = delay[chain]; shift < sent[chain].size(); shift++)
        if (received[chain][shift] !== sent[chain][shift - delay[chain]])
          wrong++;

      if (wrong == 0) begin
        $display("chain %0d: %0d flops%s, pattern of %0d bits out after exactly %0d shifts", chain,
                 flops[chain], falling[chain] ? " (last on the falling edge)" : "",
                 sent[chain].size() - delay[chain], delay[chain]);
        continue;
      end

      // The delay at which the pattern does come out, if any
      for (int lag = 1; lag + PATTERN_SHIFTS / 2 <= sent[chain].size() && found < 0; lag++) begin
        bit match;
        match = 1'b1;
        for (int shift = lag; shift < sent[chain].size() && match; shift++)
          match = received[chain][shift] === sent[chain][shift - lag];
        if (match)
          found = lag;
      end
      errors++;
      $error("SCAN SHIFT FAIL chain %0d: %0d of %0d bits wrong after %0d shifts; %s", chain, wrong,
             sent[chain].size() - delay[chain], delay[chain],
             found < 0 ? "the pattern never comes out" : $sformatf("it comes out after %0d", found));
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL %0d chains", errors);
    $finish;
  end

endmodule
