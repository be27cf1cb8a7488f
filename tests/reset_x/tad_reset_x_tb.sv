// ----------------------------------------------------------------------------
// tad_reset_x_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tad_reset_x_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         desc_ready;
  logic         verdict_valid;
  logic [5:0]   verdict_group;
  logic [2:0]   verdict_alarm;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;
  integer       failures = 0;

  // Clocks
  always #0.4445 core_clk = !core_clk;
  always #5.0    apb_clk = !apb_clk;

  narok_tad dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_src_addr (128'h0),
    .desc_dst_addr (128'h0),
    .desc_src_port (16'h0),
    .desc_dst_port (16'h0),
    .desc_length   (14'h0),
    .verdict_valid (verdict_valid),
    .verdict_group (verdict_group),
    .verdict_alarm (verdict_alarm),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // Known-value check
  // scan_out is left out, because in the netlist each chain ends on a
  // register without reset, which is only read while shifting.
  task automatic expect_known(input string moment);
    if ((^{desc_ready, verdict_valid, verdict_group, verdict_alarm,
           apb_pready, apb_pslverr, apb_prdata, irq}) === 1'bx) begin
      $display("RESET_X FAIL %s: desc_ready=%b verdict_valid=%b verdict_group=%b verdict_alarm=%b apb_pready=%b apb_pslverr=%b apb_prdata=%h irq=%b",
               moment, desc_ready, verdict_valid, verdict_group, verdict_alarm, apb_pready, apb_pslverr, apb_prdata, irq);
      failures = failures + 1;
    end
  endtask

  // Minimum reset lengths, then the first cycles after release
  initial begin
    repeat (64) @(posedge core_clk);
    repeat (4) @(posedge apb_clk);
    expect_known("in reset");
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (4) @(posedge core_clk);
    expect_known("after release");
    repeat (140) @(posedge core_clk);
    expect_known("after initialisation");
    if (desc_ready !== 1'b1) begin
      $display("RESET_X FAIL desc_ready is %b after initialisation", desc_ready);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
