// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural clock gate for project simulations
// ============================================================================

// Used by the project's own Verilator and Icarus runs in place of the kit's
// cell model, whose timing primitives Verilator does not read.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
