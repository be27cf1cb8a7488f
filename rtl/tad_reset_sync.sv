// ----------------------------------------------------------------------------
// tad_reset_sync.sv
// Reset synchroniser with test mode bypass
// ----------------------------------------------------------------------------

module tad_reset_sync (
  input  logic clock,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assertion is taken into the second stage at once, release takes two edges
  always_ff @(posedge clock) begin
    first_stage  <= raw_rst_n;
    second_stage <= first_stage & raw_rst_n;
  end

  // Test mode drives the reset straight from the pin
  assign rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
