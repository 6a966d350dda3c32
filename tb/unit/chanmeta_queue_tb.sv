// Unit testbench of the metadata wait queue
`timescale 1ns/1ps

module chanmeta_queue_bench #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  bit start,
  output bit done,
  output int errors
);

  localparam int WIDTH = 40;
  localparam int RATE_POPS = 1000;

  // Design under test
  logic rst_sync_n = 1'b0;
  logic incoming_valid = 1'b0;
  logic [WIDTH-1:0] incoming_data = '0;
  logic push = 1'b0;
  logic pop = 1'b0;
  logic head_valid;
  logic [WIDTH-1:0] head_data;
  logic empty;

  esinor_chan_meta_queue #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .incoming_valid(incoming_valid),
    .incoming_data(incoming_data),
    .push(push),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .empty(empty)
  );

  // Reference queue
  logic [WIDTH-1:0] model_data [$];
  longint model_cycle [$];
  longint cycle = 0;
  int serial = 0;
  int pushes = 0;
  int pops = 0;
  string test_name;
  int seed;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  // Only the first failures of a run are printed, and every failed summary
  function automatic void fail(string message, input bit summary = 1'b0);
    errors++;
    if (errors <= 20 || summary) $display("FAIL [depth %0d, cycle %0d] %s", DEPTH, cycle, message);
  endfunction

  // Outputs of the current cycle against the model. The model holds every push of earlier
  // cycles and no pop of earlier cycles. A record pushed two or more cycles ago that is
  // the oldest must be at the head, which is the no-bubble rule.
  function automatic void check_outputs();
    bit held;
    held = model_data.size() != 0;
    if (empty !== !held) fail($sformatf("empty %b with %0d records held", empty, model_data.size()));
    if (head_valid === 1'b1) begin
      if (!held) begin
        fail($sformatf("head valid with no record held (head %h)", head_data));
      end else if (head_data !== model_data[0] && head_data[31:0] < model_data[0][31:0]) begin
        fail($sformatf("duplicate: head %h was popped before, expected %h pushed in cycle %0d", head_data, model_data[0], model_cycle[0]));
      end else if (head_data !== model_data[0]) begin
        fail($sformatf("order: head %h, expected %h pushed in cycle %0d", head_data, model_data[0], model_cycle[0]));
      end
    end else if (head_valid !== 1'b0) begin
      fail("head_valid unknown");
    end else if (held && model_cycle[0] <= cycle - 2) begin
      fail($sformatf("bubble: record %h pushed in cycle %0d is not at the head", model_data[0], model_cycle[0]));
    end
  endfunction

  // One cycle as the metadata unit drives it. A pop is only given with head_valid, and a
  // push only while fewer than DEPTH records are held. A presented lookup that is not
  // pushed still drives incoming_valid with other data.
  task automatic tick(input bit want_push, input bit want_pop, input bit present = 1'b0);
    logic [WIDTH-1:0] record;
    check_outputs();
    record = {8'($urandom), 32'(serial)};
    pop = want_pop & (head_valid === 1'b1);
    push = want_push & (model_data.size() < DEPTH);
    incoming_valid = push | present;
    incoming_data = push ? record : WIDTH'({$urandom, $urandom});
    if (pop && model_data.size() != 0) begin
      void'(model_data.pop_front());
      void'(model_cycle.pop_front());
    end
    if (pop) pops++;
    if (push) begin
      model_data.push_back(record);
      model_cycle.push_back(cycle);
      serial++;
      pushes++;
    end
    @(posedge clk);
    #0.1;
    cycle++;
    push = 1'b0;
    pop = 1'b0;
    incoming_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick(1'b0, 1'b0);
  endtask

  task automatic must_pop(input string what, input bit with_push = 1'b0);
    if (head_valid !== 1'b1) fail($sformatf("%s: no head to pop", what));
    tick(with_push, 1'b1);
  endtask

  task automatic must_push(input string what, input bit with_pop = 1'b0);
    if (model_data.size() >= DEPTH) fail($sformatf("%s: no room to push", what));
    tick(1'b1, with_pop);
  endtask

  // Pop every record, then make sure that nothing more appears
  task automatic drain(input string what);
    int limit;
    limit = 0;
    while (model_data.size() != 0 && limit < 4 * DEPTH + 20) begin
      tick(1'b0, 1'b1);
      limit++;
    end
    if (model_data.size() != 0) fail($sformatf("%s: %0d records never released", what, model_data.size()), 1'b1);
    idle(6);
    if (pushes != pops) fail($sformatf("%s: %0d pushes, %0d pops", what, pushes, pops), 1'b1);
  endtask

  task automatic apply_reset();
    push = 1'b0;
    pop = 1'b0;
    incoming_valid = 1'b0;
    rst_sync_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    model_data.delete();
    model_cycle.delete();
    pushes = 0;
    pops = 0;
    cycle += 3;
  endtask

  // Directed cases
  task automatic test_single();
    must_push("single");
    if (empty !== 1'b0) fail("single: empty in the cycle after the push");
    idle(8);
    if (head_valid !== 1'b1) fail("single: head not held");
    must_pop("single");
    if (empty !== 1'b1 || head_valid !== 1'b0) fail("single: not empty in the cycle after the pop");
    idle(10);
    drain("single");
  endtask

  task automatic test_arrive();
    int wait_cycles;

    // Pop in the cycle that the head arrives, and in the cycle after
    for (int late = 0; late < 2; late++) begin
      must_push("arrive");
      wait_cycles = 0;
      while (head_valid !== 1'b1 && wait_cycles < 10) begin
        tick(1'b0, 1'b0);
        wait_cycles++;
      end
      if (wait_cycles != 1) fail($sformatf("arrive: head after %0d idle cycles, expected 1", wait_cycles));
      idle(late);
      must_pop("arrive");
      idle(3);
    end

    // Two to four records pushed back to back, each popped in the cycle it arrives
    for (int count = 2; count <= 4 && count <= DEPTH; count++) begin
      for (int i = 0; i < count; i++) must_push("arrive burst");
      for (int i = 0; i < count; i++) must_pop($sformatf("arrive burst of %0d, record %0d", count, i));
      idle(4);
      if (model_data.size() != 0) fail("arrive burst: records left");
    end

    // Push and pop from the arrival on
    must_push("arrive stream");
    must_push("arrive stream");
    for (int i = 0; i < 20; i++) must_pop("arrive stream", 1'b1);
    drain("arrive");
  endtask

  // Push and pop in the same cycle with one, two and three records held, settled or
  // still arriving, once or for several cycles in a row
  task automatic test_push_pop();
    for (int held = 1; held <= 3 && held < DEPTH; held++) begin
      for (int settle = 0; settle <= 4; settle += 2) begin
        for (int repeats = 1; repeats <= 5; repeats += 4) begin
          for (int i = 0; i < held; i++) must_push("push_pop fill");
          idle(settle);
          while (head_valid !== 1'b1 && model_data.size() != 0) tick(1'b0, 1'b0);
          // With one record held, the record pushed with its pop arrives one cycle later
          for (int i = 0; i < repeats; i++) begin
            if (held >= 2) must_pop($sformatf("push_pop with %0d held, settle %0d, pop %0d", held, settle, i), 1'b1);
            else tick(1'b1, 1'b1);
          end
          if (held >= 2 && model_data.size() != held) fail("push_pop: occupancy changed");
          idle(2);
          drain($sformatf("push_pop with %0d held", held));
        end
      end
    end
  endtask

  // A pop while the next register is empty and a record was pushed in the cycle before,
  // with a second record pushed in the pop cycle or none. Last, a record pushed only in
  // the pop cycle, which the store holds in the cycle after the pop.
  task automatic test_pop_pushed();
    for (int second = 0; second < 2; second++) begin
      must_push("pop_pushed head");
      idle(5);
      must_push("pop_pushed record");
      must_pop("pop_pushed head", second[0]);
      if (head_valid !== 1'b1) fail("pop_pushed: no head in the cycle after the pop");
      must_pop("pop_pushed record");
      if (second != 0) begin
        if (head_valid !== 1'b1) fail("pop_pushed: no head for the record of the pop cycle");
        must_pop("pop_pushed second record");
      end
      drain("pop_pushed");
    end

    must_push("pop_pushed head");
    idle(5);
    must_pop("pop_pushed head with push", 1'b1);
    if (head_valid !== 1'b0) fail("pop_pushed: head valid in the cycle after the pop");
    idle(1);
    must_pop("pop_pushed record of the pop cycle");
    drain("pop_pushed");

    // The same after a pop, with the head taken from the next register
    must_push("pop_pushed pair");
    must_push("pop_pushed pair");
    idle(5);
    must_pop("pop_pushed first of pair");
    must_push("pop_pushed after pair");
    must_pop("pop_pushed second of pair");
    if (head_valid !== 1'b1) fail("pop_pushed: no head after the pair");
    must_pop("pop_pushed after pair");
    drain("pop_pushed");
  endtask

  // Fill to DEPTH records and drain, then hold the queue full while records leave and enter
  task automatic test_fill();
    int run;
    for (int settle = 0; settle <= 5; settle += 5) begin
      while (model_data.size() < DEPTH) must_push("fill");
      idle(settle);
      while (head_valid !== 1'b1) tick(1'b0, 1'b0);
      run = 0;
      while (head_valid === 1'b1) begin
        tick(1'b0, 1'b1);
        run++;
      end
      if (run != DEPTH) fail($sformatf("fill: %0d pops in a row, expected %0d", run, DEPTH), 1'b1);
      drain("fill");
    end

    // Full, then a pop and a push in the next cycle, or a push and pop together below full
    while (model_data.size() < DEPTH) must_push("fill again");
    for (int i = 0; i < 8 * DEPTH; i++) begin
      if (model_data.size() == DEPTH) tick(1'b0, 1'b1);
      else tick(1'b1, i[2]);
    end
    for (int i = 0; i < 8 * DEPTH; i++) tick(1'b1, 1'b1);
    drain("fill cycling");
  endtask

  // Pop every cycle while a backlog is held
  task automatic test_rate();
    int popped;
    int backlog;

    backlog = DEPTH / 2 < 2 ? 2 : DEPTH / 2;
    for (int settle = 0; settle <= 4; settle += 4) begin
      while (model_data.size() < backlog) must_push("rate backlog");
      idle(settle);
      while (head_valid !== 1'b1) tick(1'b0, 1'b0);
      popped = 0;
      for (int i = 0; i < RATE_POPS; i++) begin
        if (head_valid === 1'b1) popped++;
        tick(1'b1, 1'b1);
      end
      $display("rate: %0d pops in %0d cycles with a backlog of %0d (depth %0d)", popped, RATE_POPS, backlog, DEPTH);
      if (popped != RATE_POPS) fail($sformatf("rate: %0d pops in %0d cycles with a backlog", popped, RATE_POPS), 1'b1);
      drain("rate");
    end

    // From an empty queue with a push every cycle the pops start two cycles after the first push
    popped = 0;
    for (int i = 0; i < RATE_POPS + 2; i++) begin
      if (head_valid === 1'b1) popped++;
      tick(1'b1, 1'b1);
    end
    $display("rate: %0d pops in %0d cycles from an empty queue (depth %0d)", popped, RATE_POPS + 2, DEPTH);
    if (popped != RATE_POPS) fail($sformatf("rate: %0d pops in %0d cycles from an empty queue", popped, RATE_POPS + 2), 1'b1);
    drain("rate stream");
  endtask

  // Random push and pop, with probabilities in percent
  task automatic random_phase(input int cycles, input int push_percent, input int pop_percent);
    for (int i = 0; i < cycles; i++) begin
      tick($urandom_range(99) < push_percent, $urandom_range(99) < pop_percent, $urandom_range(3) == 0);
    end
  endtask

  task automatic test_random();
    int push_percent;
    int pop_percent;

    random_phase(2000, 100, 100);
    random_phase(2000, 50, 50);
    random_phase(2000, 100, 10);
    random_phase(2000, 100, 100);
    random_phase(2000, 10, 100);
    random_phase(2000, 90, 60);
    random_phase(2000, 60, 90);
    for (int phase = 0; phase < 20; phase++) begin
      push_percent = $urandom_range(100);
      pop_percent = $urandom_range(100);
      random_phase($urandom_range(50, 800), push_percent, pop_percent);
    end
    drain("random");
  endtask

  // Reset in mid-traffic, then a push in the first cycle after it
  task automatic test_reset();
    for (int round = 0; round < 4; round++) begin
      random_phase($urandom_range(10, 200), 90, 50);
      apply_reset();
      must_push("reset first push");
      random_phase(300, 70, 70);
      drain("reset");
    end
  endtask

  initial begin
    wait (start);
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    #0.1;
    rst_sync_n = 1'b1;
    idle(3);

    case (test_name)
      "single": test_single();
      "arrive": test_arrive();
      "push_pop": test_push_pop();
      "pop_pushed": test_pop_pushed();
      "fill": test_fill();
      "rate": test_rate();
      "random": test_random();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(test_name);
    $display("chanmeta_queue %s: depth %0d, seed %0d, %0d cycles, %0d records", test_name, DEPTH, seed, cycle, serial);
    done = 1'b1;
  end

endmodule

module chanmeta_queue_tb;

  localparam int COUNT = 4;
  localparam int DEPTHS [COUNT] = '{4, 5, 8, esinor_pkg::WINDOW_DEPTH};

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  bit start [COUNT];
  bit done [COUNT];
  int errors [COUNT];
  int depth;
  int index;

  for (genvar i = 0; i < COUNT; i++) begin : gen_bench
    chanmeta_queue_bench #(
      .DEPTH(DEPTHS[i])
    ) bench (
      .clk(clk),
      .start(start[i]),
      .done(done[i]),
      .errors(errors[i])
    );
  end

  initial begin
    if (!$value$plusargs("depth=%d", depth)) depth = esinor_pkg::WINDOW_DEPTH;
    index = -1;
    for (int i = 0; i < COUNT; i++) begin
      if (DEPTHS[i] == depth) index = i;
    end
    if (index < 0) begin
      $error("TEST FAIL (no bench for depth %0d)", depth);
      $finish;
    end

    start[index] = 1'b1;
    wait (done[index]);
    if (errors[index] == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL (%0d errors)", errors[index]);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("TEST FAIL watchdog");
    $finish;
  end

endmodule
