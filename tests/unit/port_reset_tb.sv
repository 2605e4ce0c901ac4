// Unit bench of the port reset sequencer against a cycle model of its start and stop holds.
module port_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HOLD_CYCLES = 128;             // start reset and stop hold
  localparam int ENABLE_READ_CYCLE = 12;        // first cycle of a start reset that reads the enable
  localparam int RANDOM_CYCLES = 200000;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int PRINTED_ERRORS = 40;

  typedef enum int {
    START_HOLD,
    RUNNING,
    STOP_HOLD,
    STOPPED
  } phase_t;

  typedef enum int {
    GATE,
    PORT_RST,
    CREDIT_RST,
    LINK_ENABLE
  } output_t;

  // CLOCK AND DESIGN
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic port_enable = 1'b1;
  logic root_gate_enable;
  logic port_rst;
  logic credit_rst;
  logic link_port_enable;

  always #0.4444 clk = !clk;

  port_reset dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .port_enable      (port_enable),
    .root_gate_enable (root_gate_enable),
    .port_rst         (port_rst),
    .credit_rst       (credit_rst),
    .link_port_enable (link_port_enable)
  );

  // BOOKKEEPING
  // now counts rising edges. Inputs change on falling edges, so a value
  // driven while now is n is taken at edge n + 1.
  int    now = 0;
  int    errors = 0;
  int    failed_tests = 0;
  string current_test = "start";

  always @(posedge clk) begin
    now <= now + 1;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR %0d (%s): %s", now, current_test, message);
    end
  endfunction

  // REFERENCE MODEL
  // Cycle 0 of a hold is the edge that starts it: the last edge of a core
  // reset, or the edge that takes the enable or the disable. Cycle k is the
  // k-th edge after it, so the port's logic is held at cycles 1 to 128 of a
  // start reset and the root gate passes cycles 1 to 128 of a stop hold.
  phase_t phase = START_HOLD;
  int     phase_cycle = 0;
  bit     model_started = 1'b0;
  logic   reset_before = 1'b0;
  logic   expect_gate;
  logic   expect_port_rst;
  logic   expect_credit_rst;
  logic   expect_link_enable;

  int transitions [4][4];
  int resets_in [4];
  int ignored_clears = 0;
  int clears_at_read_cycle = 0;
  int clears_at_last_cycle = 0;
  int enables_at_last_stop_cycle = 0;

  function automatic void enter(input phase_t next);
    transitions[phase][next]++;
    if (phase == START_HOLD && next == STOP_HOLD && phase_cycle == ENABLE_READ_CYCLE) begin
      clears_at_read_cycle++;
    end
    if (phase == START_HOLD && next == STOP_HOLD && phase_cycle == HOLD_CYCLES) begin
      clears_at_last_cycle++;
    end
    if (phase == STOP_HOLD && next == START_HOLD && phase_cycle == HOLD_CYCLES) begin
      enables_at_last_stop_cycle++;
    end
    phase = next;
    phase_cycle = 0;
  endfunction

  // A cleared enable is not read before cycle 12 of a start reset. A disable
  // read in the last cycle of the start reset still goes to the stop hold,
  // and an enable read in the last cycle of the stop hold restarts at once.
  function automatic void model_step(input logic reset, input logic enable);
    if (reset) begin
      if (model_started && !reset_before) begin
        resets_in[phase]++;
      end
      model_started = 1'b1;
      phase = START_HOLD;
      phase_cycle = 0;
      expect_credit_rst = 1'b1;
    end else begin
      phase_cycle++;
      case (phase)
        START_HOLD: begin
          if (phase_cycle < ENABLE_READ_CYCLE && enable !== 1'b1) begin
            ignored_clears++;
          end
          if (phase_cycle >= ENABLE_READ_CYCLE && !enable) begin
            enter(STOP_HOLD);
          end else if (phase_cycle == HOLD_CYCLES) begin
            enter(RUNNING);
          end
        end
        RUNNING: begin
          if (!enable) begin
            enter(STOP_HOLD);
          end
        end
        STOP_HOLD: begin
          if (enable) begin
            enter(START_HOLD);
          end else if (phase_cycle == HOLD_CYCLES) begin
            enter(STOPPED);
          end
        end
        STOPPED: begin
          if (enable) begin
            enter(START_HOLD);
          end
        end
      endcase
      expect_credit_rst = phase == STOP_HOLD || phase == STOPPED;
    end
    reset_before = reset;
    expect_gate = phase != STOPPED;
    expect_port_rst = phase != RUNNING;
    expect_link_enable = phase == RUNNING;
  endfunction

  always @(posedge clk) begin
    model_step(core_rst, port_enable);
  end

  // CYCLE CHECK
  // Every output after every edge, X included, once the model has seen a reset.
  function automatic void compare(input string name, input logic got, input logic expected);
    if (got !== expected) begin
      fail($sformatf("%s is %b, %b expected (%s, cycle %0d)", name, got, expected, phase.name(), phase_cycle));
    end
  endfunction

  always @(negedge clk) begin
    if (model_started) begin
      compare("root_gate_enable", root_gate_enable, expect_gate);
      compare("port_rst", port_rst, expect_port_rst);
      compare("credit_rst", credit_rst, expect_credit_rst);
      compare("link_port_enable", link_port_enable, expect_link_enable);
    end
  end

  // OUTPUT EDGES
  // The edge after which each output last rose and fell, and how often, for
  // the directed cases' own figures.
  logic [3:0] outputs_seen;
  int         rise_edge [4];
  int         fall_edge [4];
  int         rises [4];
  int         falls [4];

  always @(negedge clk) begin
    logic [3:0] outputs_now;
    outputs_now = {link_port_enable, credit_rst, port_rst, root_gate_enable};
    for (int i = 0; i < 4; i++) begin
      if (outputs_seen[i] === 1'b0 && outputs_now[i] === 1'b1) begin
        rise_edge[i] = now;
        rises[i]++;
      end
      if (outputs_seen[i] === 1'b1 && outputs_now[i] === 1'b0) begin
        fall_edge[i] = now;
        falls[i]++;
      end
    end
    outputs_seen = outputs_now;
  end

  // Also takes the outputs as they are now, so that a change that the
  // recorder has not yet seen in this time step is not counted.
  function automatic void clear_edges();
    outputs_seen = {link_port_enable, credit_rst, port_rst, root_gate_enable};
    for (int i = 0; i < 4; i++) begin
      rise_edge[i] = -1;
      fall_edge[i] = -1;
      rises[i] = 0;
      falls[i] = 0;
    end
  endfunction

  function automatic string output_name(input output_t which);
    case (which)
      GATE: return "root_gate_enable";
      PORT_RST: return "port_rst";
      CREDIT_RST: return "credit_rst";
      default: return "link_port_enable";
    endcase
  endfunction

  // One change of an output, rising or falling, after the given edge and no other.
  task automatic expect_change(input output_t which, input bit rising, input int after_edge);
    int count;
    int last_edge;
    count = rising ? rises[which] : falls[which];
    last_edge = rising ? rise_edge[which] : fall_edge[which];
    if (count != 1 || last_edge != after_edge) begin
      fail($sformatf("%s %s %0d times, last after edge %0d; once after edge %0d expected",
                     output_name(which), rising ? "rose" : "fell", count, last_edge, after_edge));
    end
  endtask

  task automatic expect_rise(input output_t which, input int after_edge);
    expect_change(which, 1'b1, after_edge);
  endtask

  task automatic expect_fall(input output_t which, input int after_edge);
    expect_change(which, 1'b0, after_edge);
  endtask

  task automatic expect_steady(input output_t which);
    if (rises[which] != 0 || falls[which] != 0) begin
      fail($sformatf("%s rose %0d and fell %0d times, steady expected", output_name(which), rises[which], falls[which]));
    end
  endtask

  // STIMULUS
  // A hold starts at edge hold_start. to_cycle(k) returns on the falling
  // edge before cycle k of that hold, so that what is driven then is taken
  // at cycle k.
  int hold_start;

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic to_cycle(input int cycle);
    if (now > hold_start + cycle - 1) begin
      fail($sformatf("stimulus late for cycle %0d", cycle));
    end
    while (now < hold_start + cycle - 1) begin
      @(negedge clk);
    end
  endtask

  // Ends on the falling edge before cycle 1 of the start reset, with the
  // enable driven from the reset's first cycle on.
  task automatic core_reset(input int cycles, input logic enable = 1'b1);
    @(negedge clk);
    core_rst = 1'b1;
    port_enable = enable;
    wait_edges(cycles);
    core_rst = 1'b0;
    hold_start = now;
  endtask

  task automatic take_enable(input logic value);
    port_enable = value;
    hold_start = now + 1;
  endtask

  // From a core reset with the enable set, to the first running cycle.
  task automatic reach_running();
    core_reset(3);
    to_cycle(HOLD_CYCLES + 1);
  endtask

  // From a running port, through a whole stop hold, to the first stopped cycle.
  task automatic reach_stopped();
    reach_running();
    take_enable(1'b0);
    to_cycle(HOLD_CYCLES + 1);
  endtask

  task automatic begin_test(input string name);
    current_test = name;
    errors = 0;
    clear_edges();
  endtask

  task automatic end_test();
    wait_edges(2);
    $display("TEST %s %s", current_test, errors == 0 ? "PASS" : "FAIL");
    if (errors != 0) begin
      failed_tests++;
    end
    current_test = "between tests";
    errors = 0;
  endtask

  // DIRECTED CASES

  // The start reset after a core reset, and after an enable from stopped.
  task automatic test_start_holds();
    begin_test("start_after_core_reset");
    core_reset(5);
    clear_edges();
    to_cycle(HOLD_CYCLES + 20);
    expect_fall(PORT_RST, hold_start + HOLD_CYCLES);
    expect_rise(LINK_ENABLE, hold_start + HOLD_CYCLES);
    expect_fall(CREDIT_RST, hold_start + 1);
    expect_steady(GATE);
    end_test();

    begin_test("start_after_enable");
    reach_stopped();
    clear_edges();
    take_enable(1'b1);
    to_cycle(HOLD_CYCLES + 20);
    expect_rise(GATE, hold_start);
    expect_fall(CREDIT_RST, hold_start);
    expect_fall(PORT_RST, hold_start + HOLD_CYCLES);
    expect_rise(LINK_ENABLE, hold_start + HOLD_CYCLES);
    end_test();
  endtask

  // A cleared enable first taken at a given cycle of a start reset. Held
  // low, it is read at that cycle or at cycle 12, whichever is later, and
  // the stop hold then closes the gate 128 cycles on. Low for one cycle
  // before cycle 12, it is never read; from cycle 12 it stops the port, and
  // the enable that follows at once restarts the start reset.
  task automatic start_clear(input bit after_enable, input int cycle, input bit one_cycle);
    int read_cycle;
    int stop_edge;
    begin_test($sformatf("start_%s_clear_at_%0d%s", after_enable ? "enable" : "reset", cycle, one_cycle ? "_for_one_cycle" : ""));
    if (after_enable) begin
      reach_stopped();
      take_enable(1'b1);
    end else begin
      core_reset(3);
    end
    to_cycle(cycle);
    clear_edges();
    port_enable = 1'b0;
    if (one_cycle) begin
      to_cycle(cycle + 1);
      port_enable = 1'b1;
    end
    read_cycle = cycle < ENABLE_READ_CYCLE ? ENABLE_READ_CYCLE : cycle;
    stop_edge = hold_start + read_cycle;
    to_cycle(read_cycle + HOLD_CYCLES + 150);
    if (one_cycle && cycle < ENABLE_READ_CYCLE) begin
      expect_steady(CREDIT_RST);
      expect_steady(GATE);
      expect_fall(PORT_RST, hold_start + HOLD_CYCLES);
      expect_rise(LINK_ENABLE, hold_start + HOLD_CYCLES);
    end else if (one_cycle) begin
      expect_rise(CREDIT_RST, stop_edge);
      expect_fall(CREDIT_RST, stop_edge + 1);
      expect_steady(GATE);
      expect_rise(LINK_ENABLE, stop_edge + 1 + HOLD_CYCLES);
    end else begin
      expect_rise(CREDIT_RST, stop_edge);
      expect_fall(GATE, stop_edge + HOLD_CYCLES);
      expect_steady(LINK_ENABLE);
      expect_steady(PORT_RST);
    end
    end_test();
  endtask

  // Power-up: the enable is unknown until its register has been reset,
  // which may take until cycle 11 of the start reset. A cleared enable is
  // read at cycle 12.
  task automatic test_unknown_enable();
    begin_test("start_with_unknown_enable");
    core_reset(4, 1'bx);
    clear_edges();
    to_cycle(ENABLE_READ_CYCLE - 1);
    port_enable = 1'b1;
    to_cycle(HOLD_CYCLES + 20);
    expect_rise(LINK_ENABLE, hold_start + HOLD_CYCLES);
    expect_fall(CREDIT_RST, hold_start + 1);
    expect_steady(GATE);
    end_test();

    begin_test("start_with_cleared_enable");
    core_reset(4, 1'b0);
    to_cycle(2);
    clear_edges();
    to_cycle(ENABLE_READ_CYCLE + HOLD_CYCLES + 20);
    expect_rise(CREDIT_RST, hold_start + ENABLE_READ_CYCLE);
    expect_fall(GATE, hold_start + ENABLE_READ_CYCLE + HOLD_CYCLES);
    expect_steady(LINK_ENABLE);
    end_test();

    begin_test("start_with_unknown_then_cleared_enable");
    core_reset(4, 1'bx);
    clear_edges();
    to_cycle(ENABLE_READ_CYCLE - 1);
    port_enable = 1'b0;
    to_cycle(ENABLE_READ_CYCLE + HOLD_CYCLES + 20);
    expect_rise(CREDIT_RST, hold_start + ENABLE_READ_CYCLE);
    expect_fall(GATE, hold_start + ENABLE_READ_CYCLE + HOLD_CYCLES);
    expect_steady(LINK_ENABLE);
    end_test();
  endtask

  // A disable in the first running cycle.
  task automatic test_running_clear();
    begin_test("running_clear_at_first_cycle");
    reach_running();
    clear_edges();
    take_enable(1'b0);
    to_cycle(HOLD_CYCLES + 20);
    expect_fall(LINK_ENABLE, hold_start);
    expect_rise(PORT_RST, hold_start);
    expect_rise(CREDIT_RST, hold_start);
    expect_fall(GATE, hold_start + HOLD_CYCLES);
    end_test();
  endtask

  // An enable first taken at a given cycle of the stop hold restarts the
  // start reset at that cycle; from cycle 129 the gate has closed first.
  task automatic stop_enable(input int cycle);
    int start_edge;
    begin_test($sformatf("stop_enable_at_%0d", cycle));
    reach_running();
    take_enable(1'b0);
    clear_edges();
    to_cycle(cycle);
    port_enable = 1'b1;
    start_edge = hold_start + cycle;
    to_cycle(cycle + HOLD_CYCLES + 20);
    expect_rise(CREDIT_RST, hold_start);
    expect_fall(CREDIT_RST, start_edge);
    expect_rise(LINK_ENABLE, start_edge + HOLD_CYCLES);
    if (cycle <= HOLD_CYCLES) begin
      expect_steady(GATE);
    end else begin
      expect_fall(GATE, hold_start + HOLD_CYCLES);
      expect_rise(GATE, start_edge);
    end
    end_test();
  endtask

  // A core reset at a given cycle of each phase opens the gate and starts a
  // new start reset. Cycles of the running and stopped phases count on from
  // the hold before them.
  task automatic core_reset_in(input phase_t target, input int cycle);
    begin_test($sformatf("core_reset_in_%s", target.name()));
    case (target)
      START_HOLD: begin
        core_reset(3);
        to_cycle(cycle);
      end
      RUNNING: begin
        reach_running();
        to_cycle(HOLD_CYCLES + cycle);
      end
      STOP_HOLD: begin
        reach_running();
        take_enable(1'b0);
        to_cycle(cycle);
      end
      default: begin
        reach_stopped();
        to_cycle(HOLD_CYCLES + cycle);
      end
    endcase
    clear_edges();
    core_reset(2);
    to_cycle(HOLD_CYCLES + 20);
    expect_rise(LINK_ENABLE, hold_start + HOLD_CYCLES);
    if (target == STOPPED) begin
      expect_rise(GATE, hold_start - 1);
    end else begin
      expect_steady(GATE);
    end
    end_test();
  endtask

  // RANDOM SEQUENCE
  // Core resets and enable changes, more often near the boundaries of a
  // hold. The enable is random before the start reset reads it.
  function automatic bit chance(input int one_in);
    return $urandom_range(one_in - 1) == 0;
  endfunction

  task automatic test_random(input int seed);
    int reset_left;
    int next_cycle;
    bit near_boundary;
    int reached_before [4][4];
    int resets_before [4];
    int ignored_before;
    int read_cycle_before;
    int last_cycle_before;
    int last_stop_before;
    begin_test($sformatf("random_seed_%0d", seed));
    reached_before = transitions;
    resets_before = resets_in;
    ignored_before = ignored_clears;
    read_cycle_before = clears_at_read_cycle;
    last_cycle_before = clears_at_last_cycle;
    last_stop_before = enables_at_last_stop_cycle;
    core_reset(3);
    reset_left = 0;
    repeat (RANDOM_CYCLES) begin
      next_cycle = phase_cycle + 1;
      near_boundary = next_cycle inside {[ENABLE_READ_CYCLE - 2 : ENABLE_READ_CYCLE + 1], [HOLD_CYCLES - 2 : HOLD_CYCLES + 1]};
      if (reset_left > 0) begin
        reset_left--;
        core_rst = reset_left != 0;
        port_enable = 1'($urandom);
      end else if (chance(2500)) begin
        reset_left = int'($urandom_range(1, 6));
        core_rst = 1'b1;
      end else begin
        case (phase)
          START_HOLD: begin
            if (next_cycle < ENABLE_READ_CYCLE) begin
              port_enable = !chance(4);
            end else if (port_enable && chance(near_boundary ? 6 : 600)) begin
              port_enable = 1'b0;
            end
          end
          RUNNING: begin
            if (chance(phase_cycle < 4 ? 3 : 700)) begin
              port_enable = 1'b0;
            end
          end
          STOP_HOLD: begin
            if (chance(near_boundary ? 6 : 300)) begin
              port_enable = 1'b1;
            end
          end
          default: begin
            if (chance(200)) begin
              port_enable = 1'b1;
            end
          end
        endcase
      end
      @(negedge clk);
    end
    core_rst = 1'b0;
    port_enable = 1'b1;
    $display("      seed %0d, %0d cycles: start to running %0d, start to stop %0d (at cycle 12: %0d, at 128: %0d), running to stop %0d",
             seed, RANDOM_CYCLES, transitions[START_HOLD][RUNNING] - reached_before[START_HOLD][RUNNING],
             transitions[START_HOLD][STOP_HOLD] - reached_before[START_HOLD][STOP_HOLD],
             clears_at_read_cycle - read_cycle_before, clears_at_last_cycle - last_cycle_before,
             transitions[RUNNING][STOP_HOLD] - reached_before[RUNNING][STOP_HOLD]);
    $display("      stop to start %0d (at cycle 128: %0d), stop to stopped %0d, stopped to start %0d, clears not read %0d",
             transitions[STOP_HOLD][START_HOLD] - reached_before[STOP_HOLD][START_HOLD],
             enables_at_last_stop_cycle - last_stop_before,
             transitions[STOP_HOLD][STOPPED] - reached_before[STOP_HOLD][STOPPED],
             transitions[STOPPED][START_HOLD] - reached_before[STOPPED][START_HOLD], ignored_clears - ignored_before);
    $display("      core resets in start %0d, running %0d, stop %0d, stopped %0d",
             resets_in[START_HOLD] - resets_before[START_HOLD], resets_in[RUNNING] - resets_before[RUNNING],
             resets_in[STOP_HOLD] - resets_before[STOP_HOLD], resets_in[STOPPED] - resets_before[STOPPED]);

    // Every step of the sequencer must have been taken, or the run proves little.
    if (transitions[START_HOLD][RUNNING] == reached_before[START_HOLD][RUNNING]
        || transitions[START_HOLD][STOP_HOLD] == reached_before[START_HOLD][STOP_HOLD]
        || transitions[RUNNING][STOP_HOLD] == reached_before[RUNNING][STOP_HOLD]
        || transitions[STOP_HOLD][START_HOLD] == reached_before[STOP_HOLD][START_HOLD]
        || transitions[STOP_HOLD][STOPPED] == reached_before[STOP_HOLD][STOPPED]
        || transitions[STOPPED][START_HOLD] == reached_before[STOPPED][START_HOLD]
        || clears_at_read_cycle == read_cycle_before
        || clears_at_last_cycle == last_cycle_before
        || enables_at_last_stop_cycle == last_stop_before
        || ignored_clears == ignored_before) begin
      fail("the random run missed a step of the sequencer");
    end
    foreach (resets_in[p]) begin
      phase_t reset_phase;
      reset_phase = phase_t'(p);
      if (resets_in[p] == resets_before[p]) begin
        fail($sformatf("the random run had no core reset in %s", reset_phase.name()));
      end
    end
    end_test();
  endtask

  // MAIN
  localparam int BOUNDARY_CYCLES [5] = '{10, 11, 12, 127, 128};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (transitions[i, j]) begin
      transitions[i][j] = 0;
    end
    foreach (resets_in[i]) begin
      resets_in[i] = 0;
    end
    outputs_seen = 'x;
    clear_edges();
    wait_edges(3);
    core_rst = 1'b0;
    wait_edges(2);
    if (errors != 0) begin
      failed_tests++;
      $display("TEST start FAIL");
    end

    test_start_holds();
    foreach (BOUNDARY_CYCLES[i]) begin
      start_clear(1'b0, BOUNDARY_CYCLES[i], 1'b0);
      start_clear(1'b0, BOUNDARY_CYCLES[i], 1'b1);
      start_clear(1'b1, BOUNDARY_CYCLES[i], 1'b0);
      start_clear(1'b1, BOUNDARY_CYCLES[i], 1'b1);
    end
    test_unknown_enable();
    test_running_clear();
    foreach (BOUNDARY_CYCLES[i]) begin
      stop_enable(BOUNDARY_CYCLES[i]);
    end
    stop_enable(1);
    stop_enable(HOLD_CYCLES + 1);
    core_reset_in(START_HOLD, 60);
    core_reset_in(RUNNING, 10);
    core_reset_in(STOP_HOLD, 60);
    core_reset_in(STOPPED, 10);
    test_random(seed);

    if (failed_tests == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d tests failed", failed_tests);
    end
    $finish;
  end

  initial begin
    #(0.8888 * WATCHDOG_CYCLES);
    $display("ERROR watchdog at edge %0d in %s", now, current_test);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
