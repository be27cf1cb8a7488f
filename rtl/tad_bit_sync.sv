// ----------------------------------------------------------------------------
// tad_bit_sync.sv
// Two-flop level synchroniser
// ----------------------------------------------------------------------------

module tad_bit_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // No reset, so the stages keep tracking the source through a local reset
  always_ff @(posedge clock) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
