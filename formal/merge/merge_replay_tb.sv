// Replay of a merge proof trace on the merge and its release lanes
module merge_replay_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] station_push = 8'd0;
  logic       cmpl0_ready = 1'b0;
  logic       cmpl1_ready = 1'b0;
  logic [2:0] watched_slice = 3'd0;

  logic       order_lane0;
  logic       order_lane1;
  logic       take_waiting;
  logic       pop_taken;
  logic       slice_single;
  logic       record_count;
  logic [1:0] take_single;
  logic [1:0] take_space;
  logic [1:0] push_follows_take;
  logic [1:0] port_shows_record;
  logic [1:0] slice_order;
  logic [1:0] work_conservation;
  logic [1:0] pass_bound;
  logic [1:0][2:0] pass_count;
  logic       station_count;
  logic       lanes_apart;
  logic [1:0] queue_occupancy;
  logic [1:0] queue_slices;
  logic [1:0] queue_sequence;
  logic [1:0] pass_pointer;

  merge_harness harness (.*);

  always #5 clk = ~clk;

  // Rules, as the proof states them
  int violations = 0;

  task automatic rule(input string name, input logic held, input int cycle);
    if (held !== 1'b1) begin
      violations++;
      $display("cycle %0d: %s broken", cycle, name);
    end
  endtask

  task automatic check(input int cycle);
    rule("order_rule_lane0", order_lane0, cycle);
    rule("order_rule_lane1", order_lane1, cycle);
    rule("take_waiting_record", take_waiting, cycle);
    rule("pop_follows_take", pop_taken, cycle);
    rule("slice_single_transfer", slice_single, cycle);
    rule("record_count_agrees", record_count, cycle);
    for (int lane = 0; lane < 2; lane++) begin
      rule($sformatf("take_single_lane%0d", lane), take_single[lane], cycle);
      rule($sformatf("take_space_lane%0d", lane), take_space[lane], cycle);
      rule($sformatf("push_follows_take_lane%0d", lane), push_follows_take[lane], cycle);
      rule($sformatf("port_shows_record_lane%0d", lane), port_shows_record[lane], cycle);
      rule($sformatf("slice_order_lane%0d", lane), slice_order[lane], cycle);
      rule($sformatf("work_conservation_lane%0d", lane), work_conservation[lane], cycle);
      rule($sformatf("pass_bound_lane%0d", lane), pass_bound[lane], cycle);
    end
  endtask

  // Vectors
  // Inputs change after each falling edge, and the rules are read just before the next rising edge.
  initial begin
    string vectors;
    int    file;
    int    cycle;
    int    fields;
    logic [3:0] reset_value;
    logic [7:0] push_value;
    logic [3:0] ready0_value;
    logic [3:0] ready1_value;
    logic [3:0] watched_value;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "REPLAY FAIL: no +vectors=FILE");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "REPLAY FAIL: cannot open %s", vectors);
    end

    cycle = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", reset_value, push_value, ready0_value, ready1_value, watched_value);
      if (fields != 5) begin
        if (fields <= 0 && $feof(file)) break;
        $fatal(1, "REPLAY FAIL: unread line %0d of %s", cycle + 1, vectors);
      end
      @(negedge clk);
      rst_n = reset_value[0];
      station_push = push_value;
      cmpl0_ready = ready0_value[0];
      cmpl1_ready = ready1_value[0];
      watched_slice = watched_value[2:0];
      #4;
      if (rst_n) begin
        check(cycle);
      end
      cycle++;
    end
    $fclose(file);

    if (cycle == 0) begin
      $fatal(1, "REPLAY FAIL: no vectors in %s", vectors);
    end
    if (violations == 0) begin
      $display("REPLAY PASS: %0d cycles, every rule held", cycle);
    end else begin
      $display("REPLAY FAIL: %0d broken rules in %0d cycles", violations, cycle);
    end
    $finish;
  end

endmodule
