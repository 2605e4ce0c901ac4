// Port reset sequencer on the ungated core clock: holds the port in reset and closes its root gate.
module port_reset (
  input  logic clk,                             // ungated core clock
  input  logic core_rst,
  input  logic port_enable,                     // CONTROL bit 0, on CFG_CLK, synchronous to clk

  output logic root_gate_enable,                // to the root gate beside this register
  output logic port_rst,                        // synchronous reset of the port's core logic
  output logic credit_rst,                      // crossbar credit count, free during the start hold
  output logic link_port_enable
);

  // The hold covers the corrected path's 100-cycle depth, so every stage of the port has been
  // clocked in reset, and the correction gate has been forced open, before the root gate closes
  // or the reset ends.
  localparam int HOLD_CYCLES = 128;

  // After a power-up the enable, a CFG_CLK register, takes its reset value
  // only once CFG_CLK runs, about ten core cycles after the core reset ends,
  // so the start reset reads it from this cycle on. A disable write takes
  // longer than this after the write that enabled the port.
  localparam int ENABLE_SETTLE_CYCLES = 12;

  typedef enum logic [1:0] {
    STARTING,                                   // gate open, reset held for HOLD_CYCLES
    RUNNING,
    STOPPING,                                   // gate open, reset held for HOLD_CYCLES
    STOPPED                                     // gate closed, reset held
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [6:0] hold_count;
  logic       hold_done;
  logic       enable_settled;

  assign hold_done = hold_count == 7'(HOLD_CYCLES - 1);
  assign enable_settled = hold_count >= 7'(ENABLE_SETTLE_CYCLES - 1);

  always_comb begin
    state_next = state;
    case (state)
      STARTING: begin
        if (!port_enable && enable_settled) begin
          state_next = STOPPING;
        end else if (hold_done) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (!port_enable) begin
          state_next = STOPPING;
        end
      end
      STOPPING: begin
        if (port_enable) begin
          state_next = STARTING;
        end else if (hold_done) begin
          state_next = STOPPED;
        end
      end
      default: begin
        if (port_enable) begin
          state_next = STARTING;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= STARTING;
      hold_count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        hold_count <= '0;
      end else if (state == STARTING || state == STOPPING) begin
        hold_count <= hold_count + 7'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      root_gate_enable <= 1'b1;
      port_rst <= 1'b1;
      credit_rst <= 1'b1;
      link_port_enable <= 1'b0;
    end else begin
      root_gate_enable <= state_next != STOPPED;
      port_rst <= state_next != RUNNING;
      credit_rst <= state_next == STOPPING || state_next == STOPPED;
      link_port_enable <= state_next == RUNNING;
    end
  end

endmodule
