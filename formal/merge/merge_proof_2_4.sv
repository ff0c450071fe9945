// Completion merge proof of release 2.4: assumptions, rules and covers on the harness
module merge_proof_2_4 (
  input        clk,
  input        rst_n,
  input  [7:0] station_push,
  input        cmpl0_ready,
  input        cmpl1_ready,
  input  [2:0] watched_slice
);

  wire [1:0]      take_allowed;
  wire [1:0]      slice_order;
  wire            slice_single;
  wire            take_waiting;
  wire            pop_taken;
  wire            record_count;
  wire [1:0]      take_single;
  wire [1:0]      take_space;
  wire [1:0]      push_follows_take;
  wire            lanes_apart;
  wire [1:0]      work_conservation;
  wire            rate;
  wire [3:0]      ready_run;
  wire            recovered;
  wire [1:0]      valid_held;
  wire            valid_shown;
  wire [1:0]      pass_now;
  wire [1:0][4:0] pass_count;
  wire [1:0][3:0] stay_count;
  wire            station_count;
  wire [1:0]      queue_occupancy;
  wire [1:0]      queue_slices;
  wire [1:0]      queue_rank;
  wire [1:0]      queue_ahead;
  wire [1:0]      queue_sequence;
  wire [1:0]      stay_order;

  merge_harness_2_4 harness (
    .clk               (clk),
    .rst_n             (rst_n),
    .station_push      (station_push),
    .cmpl0_ready       (cmpl0_ready),
    .cmpl1_ready       (cmpl1_ready),
    .watched_slice     (watched_slice),
    .take_allowed      (take_allowed),
    .slice_order       (slice_order),
    .slice_single      (slice_single),
    .take_waiting      (take_waiting),
    .pop_taken         (pop_taken),
    .record_count      (record_count),
    .take_single       (take_single),
    .take_space        (take_space),
    .push_follows_take (push_follows_take),
    .lanes_apart       (lanes_apart),
    .work_conservation (work_conservation),
    .rate              (rate),
    .ready_run         (ready_run),
    .recovered         (recovered),
    .valid_held        (valid_held),
    .valid_shown       (valid_shown),
    .pass_now          (pass_now),
    .pass_count        (pass_count),
    .stay_count        (stay_count),
    .station_count     (station_count),
    .queue_occupancy   (queue_occupancy),
    .queue_slices      (queue_slices),
    .queue_rank        (queue_rank),
    .queue_ahead       (queue_ahead),
    .queue_sequence    (queue_sequence),
    .stay_order        (stay_order)
  );

  // Reset in the first cycle, and one watched slice
  reg       started = 1'b0;
  reg [2:0] watched_before;

  always @(posedge clk) begin
    started <= 1'b1;
    watched_before <= watched_slice;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (watched_slice == watched_before);
    end
  end

  // Rules and invariants in groups
  // With MERGE_CORE_BEFORE a task assumes that the core groups held in the cycle before, so that tasks of
  // one group each would together prove the whole core. No task of the 2.4 file sets it, so each proof
  // there runs from reset on its own group alone. Of the stay and pass groups only the pass counts are
  // searched. The groups keep their 2.3 names.
  wire order_rules = &take_allowed && &slice_order && slice_single;
  wire conservation_rules = take_waiting && pop_taken && record_count && &take_single && &take_space
                            && &push_follows_take;
  wire work_rules = lanes_apart && &work_conservation && rate;
  wire valid_rules = &valid_held && valid_shown;
  wire lane_invariants = station_count && &queue_occupancy && &queue_slices;
  wire order_invariants = &queue_rank && &queue_ahead && &queue_sequence;
  wire core = order_rules && conservation_rules && work_rules && valid_rules && lane_invariants
              && order_invariants;

  reg core_before = 1'b1;

  always @(posedge clk) begin
    core_before <= !rst_n || core;
  end

`ifdef MERGE_CORE_BEFORE
  always @* begin
    if (rst_n) begin
      assume (core_before);
    end
  end
`endif

  // Rules of the merge
  always @* begin
    if (rst_n) begin
`ifdef MERGE_ORDER_RULES
      order_take_lane0: assert (take_allowed[0]);
      order_take_lane1: assert (take_allowed[1]);
      order_sequence_lane0: assert (slice_order[0]);
      order_sequence_lane1: assert (slice_order[1]);
      order_one_lane: assert (slice_single);
`endif
`ifdef MERGE_CONSERVATION_RULES
      conservation_take_waiting: assert (take_waiting);
      conservation_pop: assert (pop_taken);
      conservation_count: assert (record_count);
      conservation_take_single_lane0: assert (take_single[0]);
      conservation_take_single_lane1: assert (take_single[1]);
      conservation_take_space_lane0: assert (take_space[0]);
      conservation_take_space_lane1: assert (take_space[1]);
      conservation_push_lane0: assert (push_follows_take[0]);
      conservation_push_lane1: assert (push_follows_take[1]);
`endif
`ifdef MERGE_WORK_RULES
      lanes_apart_take: assert (lanes_apart);
      work_conservation_lane0: assert (work_conservation[0]);
      work_conservation_lane1: assert (work_conservation[1]);
`endif
`ifdef MERGE_RATE_RULE
      rate_both_lanes: assert (rate);
`endif
`ifdef MERGE_RECOVERY
      recovery_in_step: assert (ready_run < `MERGE_RECOVERY || recovered);
`endif
`ifdef MERGE_VALID_RULES
      valid_held_lane0: assert (valid_held[0]);
      valid_held_lane1: assert (valid_held[1]);
      valid_port_shown: assert (valid_shown);
`endif
`ifdef MERGE_STAY
      stay_lane0: assert (stay_count[0] <= `MERGE_STAY);
      stay_lane1: assert (stay_count[1] <= `MERGE_STAY);
`endif
`ifdef MERGE_PASSES_LANE0
      pass_bound_lane0: assert (!(pass_now[0] && pass_count[0] >= `MERGE_PASSES_LANE0));
`endif
`ifdef MERGE_PASSES_LANE1
      pass_bound_lane1: assert (!(pass_now[1] && pass_count[1] >= `MERGE_PASSES_LANE1));
`endif
    end
  end

  // Invariants that make the rules inductive
  always @* begin
    if (rst_n) begin
`ifdef MERGE_LANE_INVARIANTS
      invariant_station_count: assert (station_count);
      invariant_queue_occupancy_lane0: assert (queue_occupancy[0]);
      invariant_queue_occupancy_lane1: assert (queue_occupancy[1]);
      invariant_queue_slices_lane0: assert (queue_slices[0]);
      invariant_queue_slices_lane1: assert (queue_slices[1]);
`endif
`ifdef MERGE_RANK_INVARIANTS
      invariant_queue_rank_lane0: assert (queue_rank[0]);
      invariant_queue_rank_lane1: assert (queue_rank[1]);
`endif
`ifdef MERGE_AHEAD_LANE0
      invariant_queue_ahead_lane0: assert (queue_ahead[0]);
`endif
`ifdef MERGE_AHEAD_LANE1
      invariant_queue_ahead_lane1: assert (queue_ahead[1]);
`endif
`ifdef MERGE_SEQUENCE_LANE0
      invariant_queue_sequence_lane0: assert (queue_sequence[0]);
`endif
`ifdef MERGE_SEQUENCE_LANE1
      invariant_queue_sequence_lane1: assert (queue_sequence[1]);
`endif
`ifdef MERGE_STAY_INVARIANTS
      invariant_stay_order_lane0: assert (stay_order[0]);
      invariant_stay_order_lane1: assert (stay_order[1]);
`endif
    end
  end

  // Figures reached
  // A reach task asserts that a figure stays below a limit, so its bounded search must fail that assertion
  // with a trace.
`ifdef MERGE_STAY_REACH
  always @* begin
    if (rst_n) begin
      reach_stay: assert (stay_count[0] < `MERGE_STAY_REACH && stay_count[1] < `MERGE_STAY_REACH);
    end
  end
`endif
`ifdef MERGE_REACH_LANE0
  always @* begin
    if (rst_n) begin
      reach_passes_lane0: assert (pass_count[0] < `MERGE_REACH);
    end
  end
`endif
`ifdef MERGE_REACH_LANE1
  always @* begin
    if (rst_n) begin
      reach_passes_lane1: assert (pass_count[1] < `MERGE_REACH);
    end
  end
`endif

endmodule
