// ----------------------------------------------------------------------------
// tad_scan_shift_tb.sv
// Shift a random pattern through all 16 scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tad_scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int MAX_LENGTH  = 1024;
  localparam int SHIFT_COUNT = 3 * MAX_LENGTH;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   sent [SHIFT_COUNT];
  logic [CHAINS-1:0]   seen [SHIFT_COUNT];
  integer              found_length [CHAINS];
  integer              found_inverted [CHAINS];
  integer              expected_length [CHAINS];
  integer              failures = 0;
  string               lengths_file;

  // Both clocks shift at 10 ns
  always #5.0 clock = !clock;

  narok_tad dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .apb_clk       (clock),
    .apb_rst_n     (1'b1),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_src_addr (128'h0),
    .desc_dst_addr (128'h0),
    .desc_src_port (16'h0),
    .desc_dst_port (16'h0),
    .desc_length   (14'h0),
    .verdict_valid (),
    .verdict_group (),
    .verdict_alarm (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift and record
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN_SHIFT FAIL no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, expected_length);
    scan_in = '0;
    for (int cycle = 0; cycle < SHIFT_COUNT; cycle++) begin
      @(negedge clock);
      scan_in = $urandom;
      sent[cycle] = scan_in;
      @(posedge clock);
      #1;
      seen[cycle] = scan_out;
    end
    check_chains();
    $finish;
  end

  // Chain length and polarity from the recorded streams
  task automatic check_chains();
    integer agree;
    integer cycle;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found_length[chain] = -1;
      for (int length = 1; length < MAX_LENGTH && found_length[chain] < 0; length++) begin
        for (int inverted = 0; inverted < 2 && found_length[chain] < 0; inverted++) begin
          agree = 1;
          cycle = MAX_LENGTH;
          while (agree == 1 && cycle < SHIFT_COUNT) begin
            if (seen[cycle][chain] !== (sent[cycle - length + 1][chain] ^ inverted[0])) begin
              agree = 0;
            end
            cycle = cycle + 1;
          end
          if (agree == 1) begin
            found_length[chain] = length;
            found_inverted[chain] = inverted;
          end
        end
      end
      if (found_length[chain] != expected_length[chain]) begin
        $display("SCAN_SHIFT FAIL chain %0d: length %0d, expected %0d", chain, found_length[chain], expected_length[chain]);
        failures++;
      end
      else begin
        $display("chain %2d: %0d flops, %s", chain, found_length[chain], found_inverted[chain] ? "inverted" : "true");
      end
    end
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end
  endtask

endmodule
