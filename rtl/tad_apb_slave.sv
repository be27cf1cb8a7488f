// ----------------------------------------------------------------------------
// tad_apb_slave.sv
// APB slave and request side of the bridge
// ----------------------------------------------------------------------------

module tad_apb_slave
  import tad_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,

  // APB port
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // bridge to the core
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,

  // core status and interrupt level
  input  logic        core_active,
  input  logic        core_ready,
  input  logic        irq_level
);

  typedef enum logic {
    IDLE,
    WAIT
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_active_sync;
  logic   core_ready_sync;
  logic   irq_sync;
  logic   access;
  logic   status_access;
  logic   raise;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================

  tad_bit_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  tad_bit_sync u_core_active_sync (
    .clock    (clock),
    .data_in  (core_active),
    .data_out (core_active_sync)
  );

  tad_bit_sync u_core_ready_sync (
    .clock    (clock),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  tad_bit_sync u_irq_sync (
    .clock    (clock),
    .data_in  (irq_level),
    .data_out (irq_sync)
  );

  // ==========================================================================
  // Access decode
  // ==========================================================================

  assign access        = psel & penable & !pready;
  assign status_access = paddr[11:2] == REG_STATUS;

  // A new request waits until the previous acknowledge has fallen
  assign raise = state == IDLE && access && !status_access && core_ready_sync && !acknowledge_sync;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end
    else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      case (state)
        IDLE: begin
          if (access && status_access) begin
            pready <= 1'b1;
            if (!pwrite) begin
              prdata <= {30'h0, core_ready_sync, core_active_sync};
            end
          end
          else if (access && !core_ready_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
          else if (raise) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        default: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end
          else if (acknowledge_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= response_error;
            prdata  <= response_read_data;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields stay stable until the acknowledge rises
  always_ff @(posedge clock) begin
    if (raise) begin
      request_address    <= paddr[11:2];
      request_write      <= pwrite;
      request_write_data <= pwdata;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end
    else begin
      irq <= irq_sync;
    end
  end

endmodule
