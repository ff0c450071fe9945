// Proof harness of the completion merge with its two release lanes
module merge_harness (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] station_push,
  input  logic       cmpl0_ready,
  input  logic       cmpl1_ready,
  input  logic [2:0] watched_slice,
  output logic       order_lane0,
  output logic       order_lane1,
  output logic       take_waiting,
  output logic       pop_taken,
  output logic       slice_single,
  output logic       record_count,
  output logic [1:0] take_single,
  output logic [1:0] take_space,
  output logic [1:0] push_follows_take,
  output logic [1:0] port_shows_record,
  output logic [1:0] slice_order,
  output logic [1:0] work_conservation,
  output logic [1:0] pass_bound,
  output logic [1:0][2:0] pass_count,
  output logic       station_count,
  output logic       lanes_apart,
  output logic [1:0] queue_occupancy,
  output logic [1:0] queue_slices,
  output logic [1:0] queue_sequence,
  output logic [1:0] pass_pointer
);

  // Return stations
  // Each station stores at most two records. Valid and deep depend only on the count clipped at two, and a
  // two-entry store with a free push reaches from each clipped count every one that an eight-entry station
  // reaches under the same pops, so the merge sees every sequence that a real station can give it.
  // Records of the watched slice carry their sequence number, and we check counts, order and passes on
  // that slice. The slice is free and fixed, so the proof covers every slice.
  logic [1:0]       stored [8];
  logic [7:0]       accepted;
  logic [2:0]       pushed;
  logic [2:0]       head_sequence;
  logic [7:0]       station_valid;
  logic [7:0]       station_deep;
  logic [7:0][92:0] station_rec;
  logic [7:0]       station_pop;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      accepted[s] = station_push[s] & ((stored[s] != 2'd2) | station_pop[s]);
      station_valid[s] = stored[s] != 2'd0;
      station_deep[s] = stored[s] == 2'd2;
      station_rec[s] = (3'(s) == watched_slice) ? 93'(head_sequence) : 93'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 3'd0;
      head_sequence <= 3'd0;
      for (int s = 0; s < 8; s++) begin
        stored[s] <= 2'd0;
      end
    end else begin
      pushed <= pushed + 3'(accepted[watched_slice]);
      head_sequence <= head_sequence + 3'(station_pop[watched_slice]);
      for (int s = 0; s < 8; s++) begin
        stored[s] <= stored[s] + 2'(accepted[s]) - 2'(station_pop[s]);
      end
    end
  end

  // Merge and release lanes, connected as in the top
  logic [1:0]  cmpl0_backlog;
  logic [1:0]  cmpl1_backlog;
  logic        cmpl0_transfer;
  logic        cmpl1_transfer;
  logic [2:0]  cmpl0_head_slice;
  logic [2:0]  cmpl1_head_slice;
  logic        cmpl0_head_valid;
  logic        cmpl1_head_valid;
  logic [95:0] cmpl0_data;
  logic [95:0] cmpl1_data;
  logic        merge0_push;
  logic        merge1_push;
  logic [95:0] merge0_record;
  logic [95:0] merge1_record;
  logic        merge_holding;

  oct_cmpl_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .station_valid    (station_valid),
    .station_deep     (station_deep),
    .station_rec      (station_rec),
    .station_pop      (station_pop),
    .lane0_backlog    (cmpl0_backlog),
    .lane0_transfer   (cmpl0_transfer),
    .lane0_head_slice (cmpl0_head_slice),
`ifdef MERGE_PASS_COUNTS
    .lane0_head_valid (cmpl0_head_valid),
`endif
    .lane0_push       (merge0_push),
    .lane0_record     (merge0_record),
    .lane1_backlog    (cmpl1_backlog),
    .lane1_transfer   (cmpl1_transfer),
    .lane1_head_slice (cmpl1_head_slice),
`ifdef MERGE_PASS_COUNTS
    .lane1_head_valid (cmpl1_head_valid),
`endif
    .lane1_push       (merge1_push),
    .lane1_record     (merge1_record),
    .holding          (merge_holding)
  );

  oct_cmpl_output u_cmpl0_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (merge0_push),
    .push_record (merge0_record),
    .head_valid  (cmpl0_head_valid),
    .head_slice  (cmpl0_head_slice),
    .backlog     (cmpl0_backlog),
    .cmpl_data   (cmpl0_data),
    .cmpl_ready  (cmpl0_ready),
    .transfer    (cmpl0_transfer)
  );

  oct_cmpl_output u_cmpl1_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (merge1_push),
    .push_record (merge1_record),
    .head_valid  (cmpl1_head_valid),
    .head_slice  (cmpl1_head_slice),
    .backlog     (cmpl1_backlog),
    .cmpl_data   (cmpl1_data),
    .cmpl_ready  (cmpl1_ready),
    .transfer    (cmpl1_transfer)
  );

  // Lane view
  // A take is the merge's grant, so we read the grants inside the merge. A transfer's slice is the one
  // that its record carries.
  logic [1:0][7:0] take;
  logic [1:0]      push;
  logic [1:0]      transfer;
  logic [1:0]      shown;
  logic [2:0]      transfer_slice [2];
  logic [2:0]      transfer_sequence [2];
  logic [1:0]      transfer_watched;

  assign take[0] = u_merge.grant0;
  assign take[1] = u_merge.grant1;
  assign push = {merge1_push, merge0_push};
  assign transfer = {cmpl1_transfer, cmpl0_transfer};
  assign shown = {cmpl1_head_valid, cmpl0_head_valid};
  assign transfer_slice[0] = cmpl0_data[2:0];
  assign transfer_slice[1] = cmpl1_data[2:0];
  assign transfer_sequence[0] = cmpl0_data[5:3];
  assign transfer_sequence[1] = cmpl1_data[5:3];

  // Harness bookkeeping
  logic [1:0]      held [2][8];
  logic [1:0]      lane_held [2];
  logic [1:0][7:0] took;
  logic [2:0]      transferred;
  logic [2:0]      passes [2];

  logic [7:0] taken;
  logic [7:0] holds [2];
  logic [1:0] waiting [8];
  logic [7:0] has_waiting;
  logic [1:0] space;
  logic [7:0] could [2];
  logic [1:0] pass;

  always_comb begin
    taken = took[0] | took[1];
    for (int l = 0; l < 2; l++) begin
      transfer_watched[l] = transfer[l] && transfer_slice[l] == watched_slice;
      space[l] = lane_held[l] <= 2'd2;
      for (int s = 0; s < 8; s++) begin
        holds[l][s] = held[l][s] != 2'd0;
      end
    end

    for (int s = 0; s < 8; s++) begin
      waiting[s] = stored[s] - 2'(taken[s]);
      has_waiting[s] = waiting[s] != 2'd0;
    end

    // Could take, by the order rule
    could[0] = has_waiting & ~holds[1] & {8{space[0]}};
    could[1] = has_waiting & ~holds[0] & ~take[0] & {8{space[1]}};
    for (int l = 0; l < 2; l++) begin
      pass[l] = could[l][watched_slice] && take[l] != 8'd0 && !take[l][watched_slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= '0;
      transferred <= 3'd0;
      for (int l = 0; l < 2; l++) begin
        lane_held[l] <= 2'd0;
        passes[l] <= 3'd0;
        for (int s = 0; s < 8; s++) begin
          held[l][s] <= 2'd0;
        end
      end
    end else begin
      took <= take;
      transferred <= transferred + 3'(transfer_watched[0]) + 3'(transfer_watched[1]);
      for (int l = 0; l < 2; l++) begin
        lane_held[l] <= lane_held[l] + 2'(take[l] != 8'd0) - 2'(transfer[l]);
        for (int s = 0; s < 8; s++) begin
          held[l][s] <= held[l][s] + 2'(take[l][s]) - 2'(transfer[l] && transfer_slice[l] == 3'(s));
        end
        if (take[0][watched_slice] || take[1][watched_slice]) begin
          passes[l] <= 3'd0;
        end else begin
          passes[l] <= passes[l] + 3'(pass[l]);
        end
      end
    end
  end

  // Rules
  always_comb begin
    order_lane0 = (take[0] & holds[1]) == 8'd0;
    order_lane1 = (take[1] & (holds[0] | take[0])) == 8'd0;
    take_waiting = ((take[0] | take[1]) & ~has_waiting) == 8'd0;
    pop_taken = station_pop == taken;
    slice_single = !(transfer[0] && transfer[1] && transfer_slice[0] == transfer_slice[1]);
    record_count = pushed == 3'(waiting[watched_slice]) + 3'(held[0][watched_slice])
                            + 3'(held[1][watched_slice]) + transferred;
    for (int l = 0; l < 2; l++) begin
      take_single[l] = (take[l] & (take[l] - 8'd1)) == 8'd0;
      take_space[l] = take[l] == 8'd0 || space[l];
      push_follows_take[l] = push[l] == (took[l] != 8'd0);
      port_shows_record[l] = shown[l] == (lane_held[l] > 2'(took[l] != 8'd0));
      slice_order[l] = !transfer_watched[l] || transfer_sequence[l] == transferred;
      work_conservation[l] = could[l] == 8'd0 || take[l] != 8'd0;
      pass_bound[l] = !(pass[l] && passes[l] == 3'd7);
      pass_count[l] = passes[l];
    end
  end

  // Lane contents, oldest first: the port, the two queue entries and the record moving in
  logic [1:0]  backlog [2];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [95:0] entry [2][4];
  logic [3:0]  entry_valid [2];
  logic [2:0]  pointer [2];

  always_comb begin
    backlog[0] = cmpl0_backlog;
    backlog[1] = cmpl1_backlog;
    read_pointer = {u_cmpl1_output.read_pointer, u_cmpl0_output.read_pointer};
    write_pointer = {u_cmpl1_output.write_pointer, u_cmpl0_output.write_pointer};
    entry[0][0] = cmpl0_data;
    entry[1][0] = cmpl1_data;
    entry[0][1] = u_cmpl0_output.queue[read_pointer[0]];
    entry[1][1] = u_cmpl1_output.queue[read_pointer[1]];
    entry[0][2] = u_cmpl0_output.queue[~read_pointer[0]];
    entry[1][2] = u_cmpl1_output.queue[~read_pointer[1]];
    entry[0][3] = merge0_record;
    entry[1][3] = merge1_record;
    pointer[0] = u_merge.pointer0;
    pointer[1] = u_merge.pointer1;
    for (int l = 0; l < 2; l++) begin
      entry_valid[l] = {push[l], backlog[l] == 2'd2, backlog[l] != 2'd0, shown[l]};
    end
  end

  // Invariants that make the rules inductive
  logic [1:0] entries_of [2][8];
  logic [2:0] rank;
  logic [3:0] distance;

  always_comb begin
    station_count = pushed == head_sequence + 3'(stored[watched_slice])
                    && head_sequence + 3'(taken[watched_slice])
                       == transferred + 3'(held[0][watched_slice]) + 3'(held[1][watched_slice]);
    for (int s = 0; s < 8; s++) begin
      station_count = station_count && stored[s] != 2'd3 && (stored[s] != 2'd0 || !taken[s]);
    end
    lanes_apart = (holds[0] & holds[1]) == 8'd0;

    for (int l = 0; l < 2; l++) begin
      queue_occupancy[l] = 2'(shown[l]) + backlog[l] + 2'(push[l]) == lane_held[l]
                           && backlog[l] != 2'd3
                           && (backlog[l] == 2'd0 || shown[l])
                           && write_pointer[l] == (read_pointer[l] ^ backlog[l][0])
                           && (took[l] & (took[l] - 8'd1)) == 8'd0
                           && took[l] == (l == 0 ? u_merge.grant0_q : u_merge.grant1_q);

      queue_slices[l] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        entries_of[l][s] = 2'd0;
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[l][i] && entry[l][i][2:0] == 3'(s)) begin
            entries_of[l][s] = entries_of[l][s] + 2'd1;
          end
        end
        queue_slices[l] = queue_slices[l] && entries_of[l][s] == held[l][s]
                          && held[l][s] == (l == 0 ? u_merge.lane0_count[s] : u_merge.lane1_count[s]);
      end
      queue_slices[l] = queue_slices[l] && (!push[l] || took[l][entry[l][3][2:0]]);

      queue_sequence[l] = 1'b1;
      rank = transferred;
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[l][i] && entry[l][i][2:0] == watched_slice) begin
          queue_sequence[l] = queue_sequence[l] && entry[l][i][5:3] == rank;
          rank = rank + 3'd1;
        end
      end

      // Each pass moves the pointer at least one station nearer to the watched slice.
      distance = {1'b0, 3'(watched_slice - pointer[l])};
      pass_pointer[l] = passes[l] == 3'd0
                        || (has_waiting[watched_slice] && !holds[1 - l][watched_slice]
                            && !taken[watched_slice] && 4'(passes[l]) + distance <= 4'd7);
    end
  end

endmodule
