// Merge of the return stations onto the two release lanes
//
// In each cycle lane 0 and then lane 1 each pick one station by their own
// round robin and register the grant. In the next cycle the granted heads
// move into the lanes' output queues and the stations are popped, so the
// arbitration and the record select each have a cycle of their own across
// the spine. A station is offered to a lane only while no record of the same
// slice is granted to or queued in the other lane, and never to both lanes in
// one cycle, so the records of a domain leave in order across both lanes.
module oct_cmpl_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       station_valid,
  input  logic [7:0]       station_deep,
  input  logic [7:0][92:0] station_rec,
  output logic [7:0]       station_pop,
  input  logic [1:0]       lane0_backlog,
  input  logic             lane0_transfer,
  input  logic [2:0]       lane0_head_slice,
  output logic             lane0_push,
  output logic [95:0]      lane0_record,
  input  logic [1:0]       lane1_backlog,
  input  logic             lane1_transfer,
  input  logic [2:0]       lane1_head_slice,
  output logic             lane1_push,
  output logic [95:0]      lane1_record,
  output logic             holding
);

  logic [7:0] grant0_q;
  logic [7:0] grant1_q;
  logic [2:0] pointer0;
  logic [2:0] pointer1;
  logic [1:0] lane0_count [8];
  logic [1:0] lane1_count [8];
  logic [7:0] lane0_holds;
  logic [7:0] lane1_holds;
  logic [7:0] ready_station;
  logic       space0;
  logic       space1;
  logic [7:0] eligible0;
  logic [7:0] eligible1;
  logic [7:0] grant0;
  logic [7:0] grant1;

  // First eligible station at or after the pointer, as a one-hot grant
  function automatic logic [7:0] round_robin(input logic [7:0] eligible, input logic [2:0] first);
    logic [7:0] upper;
    logic [7:0] candidates;
    upper = eligible & (8'hFF << first);
    candidates = (upper != 8'd0) ? upper : eligible;
    return candidates & (~candidates + 8'd1);
  endfunction

  function automatic logic [2:0] next_pointer(input logic [7:0] grant);
    logic [2:0] pointer;
    pointer = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (grant[k]) begin
        pointer = 3'(k + 1);
      end
    end
    return pointer;
  endfunction

  // A station with a grant still to move counts only its second record.
  assign ready_station = station_deep | (station_valid & ~(grant0_q | grant1_q));

  // A lane takes a grant while it holds two records or fewer, counting the
  // grant still to move. The head register is full whenever records queue
  // behind it. Host ready is left out, so it never reaches
  // the arbitration.
  assign space0 = (lane0_backlog == 2'd0) | ((lane0_backlog == 2'd1) & ~lane0_push);
  assign space1 = (lane1_backlog == 2'd0) | ((lane1_backlog == 2'd1) & ~lane1_push);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      lane0_holds[s] = lane0_count[s] != 2'd0;
      lane1_holds[s] = lane1_count[s] != 2'd0;
    end
  end

  // Lane arbitration
  assign eligible0 = ready_station & ~lane1_holds & {8{space0}};
  assign grant0 = round_robin(eligible0, pointer0);
  assign eligible1 = ready_station & ~lane0_holds & ~grant0 & {8{space1}};
  assign grant1 = round_robin(eligible1, pointer1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant0_q <= 8'd0;
      grant1_q <= 8'd0;
      lane0_push <= 1'b0;
      lane1_push <= 1'b0;
      pointer0 <= 3'd0;
      pointer1 <= 3'd0;
    end else begin
      grant0_q <= grant0;
      grant1_q <= grant1;
      lane0_push <= |grant0;
      lane1_push <= |grant1;
      if (|grant0) begin
        pointer0 <= next_pointer(grant0);
      end
      if (|grant1) begin
        pointer1 <= next_pointer(grant1);
      end
    end
  end

  // Records of each slice granted to or queued in each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        lane0_count[s] <= 2'd0;
        lane1_count[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        lane0_count[s] <= lane0_count[s] + 2'(grant0[s]) - 2'(lane0_transfer & (lane0_head_slice == 3'(s)));
        lane1_count[s] <= lane1_count[s] + 2'(grant1[s]) - 2'(lane1_transfer & (lane1_head_slice == 3'(s)));
      end
    end
  end

  // Record move, with the slice index as domain[2:0]
  always_comb begin
    lane0_record = 96'd0;
    lane1_record = 96'd0;
    for (int s = 0; s < 8; s++) begin
      lane0_record = lane0_record | ({96{grant0_q[s]}} & {station_rec[s], 3'(s)});
      lane1_record = lane1_record | ({96{grant1_q[s]}} & {station_rec[s], 3'(s)});
    end
  end

  assign station_pop = grant0_q | grant1_q;

  assign holding = lane0_push | lane1_push;

endmodule
