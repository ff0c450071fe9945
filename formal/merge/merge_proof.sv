// Completion merge proof: assumptions, rules and covers on the harness
module merge_proof (
  input        clk,
  input        rst_n,
  input  [7:0] station_push,
  input        cmpl0_ready,
  input        cmpl1_ready,
  input  [2:0] watched_slice
);

  wire       order_lane0;
  wire       order_lane1;
  wire       take_waiting;
  wire       pop_taken;
  wire       slice_single;
  wire       record_count;
  wire [1:0] take_single;
  wire [1:0] take_space;
  wire [1:0] push_follows_take;
  wire [1:0] port_shows_record;
  wire [1:0] slice_order;
  wire [1:0] work_conservation;
  wire [1:0] pass_bound;
  wire [1:0][2:0] pass_count;
  wire       station_count;
  wire       lanes_apart;
  wire [1:0] queue_occupancy;
  wire [1:0] queue_slices;
  wire [1:0] queue_sequence;
  wire [1:0] pass_pointer;

  merge_harness harness (
    .clk               (clk),
    .rst_n             (rst_n),
    .station_push      (station_push),
    .cmpl0_ready       (cmpl0_ready),
    .cmpl1_ready       (cmpl1_ready),
    .watched_slice     (watched_slice),
    .order_lane0       (order_lane0),
    .order_lane1       (order_lane1),
    .take_waiting      (take_waiting),
    .pop_taken         (pop_taken),
    .slice_single      (slice_single),
    .record_count      (record_count),
    .take_single       (take_single),
    .take_space        (take_space),
    .push_follows_take (push_follows_take),
    .port_shows_record (port_shows_record),
    .slice_order       (slice_order),
    .work_conservation (work_conservation),
    .pass_bound        (pass_bound),
    .pass_count        (pass_count),
    .station_count     (station_count),
    .lanes_apart       (lanes_apart),
    .queue_occupancy   (queue_occupancy),
    .queue_slices      (queue_slices),
    .queue_sequence    (queue_sequence),
    .pass_pointer      (pass_pointer)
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

  // Rules of the merge
  always @* begin
    if (rst_n) begin
      order_rule_lane0: assert (order_lane0);
      order_rule_lane1: assert (order_lane1);
      take_single_lane0: assert (take_single[0]);
      take_single_lane1: assert (take_single[1]);
      take_waiting_record: assert (take_waiting);
      take_space_lane0: assert (take_space[0]);
      take_space_lane1: assert (take_space[1]);
      pop_follows_take: assert (pop_taken);
      push_follows_take_lane0: assert (push_follows_take[0]);
      push_follows_take_lane1: assert (push_follows_take[1]);
      port_shows_record_lane0: assert (port_shows_record[0]);
      port_shows_record_lane1: assert (port_shows_record[1]);
      slice_order_lane0: assert (slice_order[0]);
      slice_order_lane1: assert (slice_order[1]);
      slice_single_transfer: assert (slice_single);
      record_count_agrees: assert (record_count);
      work_conservation_lane0: assert (work_conservation[0]);
      work_conservation_lane1: assert (work_conservation[1]);
      pass_bound_lane0: assert (pass_bound[0]);
      pass_bound_lane1: assert (pass_bound[1]);
    end
  end

  // Invariants that make the rules inductive
  // The pointer invariant holds only for a plain round robin, so the 1.1 merge, which forces its pointers,
  // runs without it.
  always @* begin
    if (rst_n) begin
      invariant_station_count: assert (station_count);
      invariant_lanes_apart: assert (lanes_apart);
      invariant_queue_occupancy_lane0: assert (queue_occupancy[0]);
      invariant_queue_occupancy_lane1: assert (queue_occupancy[1]);
      invariant_queue_slices_lane0: assert (queue_slices[0]);
      invariant_queue_slices_lane1: assert (queue_slices[1]);
      invariant_queue_sequence_lane0: assert (queue_sequence[0]);
      invariant_queue_sequence_lane1: assert (queue_sequence[1]);
`ifndef MERGE_PASS_COUNTS
      invariant_pass_pointer_lane0: assert (pass_pointer[0]);
      invariant_pass_pointer_lane1: assert (pass_pointer[1]);
`endif
    end
  end

  // Passes reached
  // A reach task asserts that a lane counts fewer than MERGE_REACH passes, and its bounded search must fail
  // that assertion with a trace, so the assumptions leave the pass rules something to check.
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
