// Key-equation solver: reformulated inversionless Berlekamp-Massey, one iteration a cycle.
module rs_kes
  import ananke_pkg::*;
  import rs_gf_pkg::*;
(
  input  logic                       clk,                // gated correction clock
  input  logic                       rst,
  input  logic                       start,              // load the syndromes this cycle
  input  logic [RS_PARITY*SYM_W-1:0] syndromes,
  input  logic                       hold_release,       // the Chien search takes the result
  output logic                       busy,
  output logic                       last,               // final iteration this cycle
  output logic                       hold_valid,
  output logic [(RS_T+1)*SYM_W-1:0]  hold_locator,       // lambda 0 to 7
  output logic [RS_T*SYM_W-1:0]      hold_evaluator,     // high-order omega 0 to 6
  output logic [2:0]                 hold_degree,
  output logic                       hold_uncorrectable  // locator degree above 7
);

  localparam int CELLS = 3 * RS_T + 1;

  gf_t               delta [CELLS];
  gf_t               theta [CELLS];
  gf_t               gamma;
  logic signed [4:0] order;                            // k of the algorithm, r minus twice the degree
  logic [3:0]        iteration;

  // ITERATION
  gf_t               delta_next [CELLS];
  gf_t               delta_above [CELLS];
  logic              exchange;
  logic signed [4:0] order_next;

  assign exchange = delta[0] != '0 && !order[4];
  assign order_next = exchange ? -order - 5'sd1 : order + 5'sd1;
  assign last = busy && iteration == 4'(RS_PARITY - 1);

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      delta_above[i] = (i + 1 < CELLS) ? delta[(i+1)%CELLS] : '0;
      delta_next[i] = gf_multiply(gamma, delta_above[i]) ^ gf_multiply(delta[0], theta[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= (i < RS_PARITY) ? syndromes[(i%RS_PARITY)*SYM_W +: SYM_W] : gf_t'(i == CELLS - 1);
        theta[i] <= (i < RS_PARITY) ? syndromes[(i%RS_PARITY)*SYM_W +: SYM_W] : gf_t'(i == CELLS - 1);
      end
      gamma <= 10'd1;
      order <= '0;
      iteration <= '0;
    end else if (busy) begin
      for (int i = 0; i < CELLS; i++) begin
        delta[i] <= delta_next[i];
        if (exchange) begin
          theta[i] <= delta_above[i];
        end
      end
      if (exchange) begin
        gamma <= delta[0];
      end
      order <= order_next;
      iteration <= iteration + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (last) begin
      busy <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // The last iteration writes here, so the next codeword's iterations never touch a
  // locator that the Chien search has not yet taken.
  always_ff @(posedge clk) begin
    if (last) begin
      for (int i = 0; i <= RS_T; i++) begin
        hold_locator[i*SYM_W +: SYM_W] <= delta_next[RS_T+i];
      end
      for (int i = 0; i < RS_T; i++) begin
        hold_evaluator[i*SYM_W +: SYM_W] <= delta_next[i];
      end
      hold_uncorrectable <= order_next[4];
      hold_degree <= 3'(RS_T) - 3'(order_next[3:1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (last) begin
      hold_valid <= 1'b1;
    end else if (hold_release) begin
      hold_valid <= 1'b0;
    end
  end

endmodule
