// ============================================================================
// tre_clock_mux.sv
// Clock multiplexer with a static select
// ============================================================================

module tre_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic selected_clk
);

  // The select is held for the whole of a mode, so a plain mux serves and no
  // glitch-free switch is built. A change of select can cut a clock pulse.
  sg13g2_mux2_2 mux (
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select),
    .X  (selected_clk)
  );

endmodule
