// ----------------------------------------------------------------------------
// icg_model.sv
// Clock gate cell model for the mutant benches
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
