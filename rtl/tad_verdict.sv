// ----------------------------------------------------------------------------
// tad_verdict.sv
// Verdict register at the output pins
// ----------------------------------------------------------------------------

module tad_verdict (
  input  logic       clock,
  input  logic       rst_n,

  // C2 registers of the lanes
  input  logic       alarm_valid,
  input  logic [5:0] alarm_group,
  input  logic [2:0] alarm,

  // verdict port
  output logic       verdict_valid,
  output logic [5:0] verdict_group,
  output logic [2:0] verdict_alarm
);

  // Group and alarm read zero between verdicts
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_group <= '0;
      verdict_alarm <= '0;
    end
    else begin
      verdict_valid <= alarm_valid;
      verdict_group <= alarm_valid ? alarm_group : '0;
      verdict_alarm <= alarm_valid ? alarm : '0;
    end
  end

endmodule
