// Watch on control outputs: the last cycle in which each bit was unknown.
module control_watch #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""                   // one name a bit, bit 0 first, comma-separated
) (
  input logic             clk,                  // sampled on the falling edge
  input logic             released,             // the last reset has been released
  input logic [WIDTH-1:0] controls
);

  localparam int NEVER = -1_000_000;

  int cycle = NEVER;                            // rising edges since the release
  int first_unknown [WIDTH];                    // first cycle from the release on
  int last_unknown [WIDTH];
  string names [WIDTH];

  initial begin
    int bit_index;
    string name;

    bit_index = 0;
    name = "";
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == ",") begin
        if (bit_index < WIDTH) begin
          names[bit_index] = name;
        end
        bit_index++;
        name = "";
      end else begin
        name = {name, NAMES.substr(i, i)};
      end
    end
    if (bit_index != WIDTH) begin
      $fatal(1, "control_watch: %0d names for %0d bits", bit_index, WIDTH);
    end
    foreach (last_unknown[b]) begin
      first_unknown[b] = NEVER;
      last_unknown[b] = NEVER;
    end
  end

  // Cycle 0 is the first sample after the release, in the low phase that
  // follows the first rising edge.
  always @(negedge clk) begin
    if (released) begin
      cycle = cycle == NEVER ? 0 : cycle + 1;
    end
    for (int b = 0; b < WIDTH; b++) begin
      if ($isunknown(controls[b])) begin
        last_unknown[b] = released ? cycle : -1;
        if (released && first_unknown[b] == NEVER) begin
          first_unknown[b] = cycle;
        end
      end
    end
  end

  // Prints one line a bit and returns how many bits were unknown at or
  // after the cycle given.
  function automatic int report(int known_from);
    int failures;

    failures = 0;
    for (int b = 0; b < WIDTH; b++) begin
      string state;

      if (last_unknown[b] >= known_from) begin
        state = $sformatf("FAIL, unknown in cycles %0d to %0d", first_unknown[b], last_unknown[b]);
        failures++;
      end else if (last_unknown[b] == NEVER) begin
        state = "known at every sample";
      end else if (last_unknown[b] < 0) begin
        state = "known before the release";
      end else begin
        state = $sformatf("known from cycle %0d", last_unknown[b] + 1);
      end
      $display("  %s: %s", names[b], state);
    end
    return failures;
  endfunction

endmodule
