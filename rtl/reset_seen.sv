// Tells a unit's assertions that a reset has acted since power-up.
module reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  // A reset counts once it has been held for eight edges, because from a
  // random power-up state the synchronizers ahead of it can pulse it briefly.
  logic [2:0] held_edges = '0;
  logic       acted = 1'b0;

  always_ff @(posedge clk) begin
    held_edges <= rst ? held_edges + 3'(held_edges != '1) : '0;
    acted <= acted || (rst && held_edges == '1);
  end

  assign seen = acted;

endmodule
