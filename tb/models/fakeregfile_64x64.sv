// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 register file macro
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  localparam int WORDS = 64;

  logic [63:0] memory [WORDS];

  // Contents start random
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // Masked write, an unknown enable or address spoils every word
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, undefined when the same edge writes the word
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {$urandom, $urandom};
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
