// Proof harness of the 2.4 completion merge with its two release lanes
module merge_harness_2_4 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      station_push,
  input  logic            cmpl0_ready,
  input  logic            cmpl1_ready,
  input  logic [2:0]      watched_slice,
  output logic [1:0]      take_allowed,
  output logic [1:0]      slice_order,
  output logic            slice_single,
  output logic            take_waiting,
  output logic            pop_taken,
  output logic            record_count,
  output logic [1:0]      take_single,
  output logic [1:0]      take_space,
  output logic [1:0]      push_follows_take,
  output logic            lanes_apart,
  output logic [1:0]      work_conservation,
  output logic            rate,
  output logic [3:0]      ready_run,
  output logic            recovered,
  output logic [1:0]      valid_held,
  output logic            valid_shown,
  output logic [1:0]      pass_now,
  output logic [1:0][4:0] pass_count,
  output logic [1:0][3:0] stay_count,
  output logic            station_count,
  output logic [1:0]      queue_occupancy,
  output logic [1:0]      queue_slices,
  output logic [1:0]      queue_rank,
  output logic [1:0]      queue_ahead,
  output logic [1:0]      queue_sequence,
  output logic [1:0]      stay_order
);

  // Return stations
  // Each station stores at most two records, as in the 1.x harness, which gives the merge every sequence of
  // valid and deep that an eight-entry station can give it. Records of the watched slice carry their
  // sequence number. The slice is free and fixed, so the proof covers every slice.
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
  logic [1:0]  merge0_ahead;
  logic [1:0]  merge1_ahead;
  logic        merge_holding;

  // The 2.2 merge takes neither host ready nor the other lane's transfers. We run it only in the searches
  // that must fail on it.
  oct_cmpl_merge u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .station_valid    (station_valid),
    .station_deep     (station_deep),
    .station_rec      (station_rec),
    .station_pop      (station_pop),
    .lane0_backlog    (cmpl0_backlog),
`ifndef MERGE_2_2
    .lane0_head_valid (cmpl0_head_valid),
`endif
    .lane0_transfer   (cmpl0_transfer),
`ifndef MERGE_2_2
    .lane0_host_ready (cmpl0_ready),
    .lane0_ahead      (merge0_ahead),
`endif
    .lane0_head_slice (cmpl0_head_slice),
    .lane0_push       (merge0_push),
    .lane0_record     (merge0_record),
    .lane1_backlog    (cmpl1_backlog),
`ifndef MERGE_2_2
    .lane1_head_valid (cmpl1_head_valid),
`endif
    .lane1_transfer   (cmpl1_transfer),
`ifndef MERGE_2_2
    .lane1_host_ready (cmpl1_ready),
    .lane1_ahead      (merge1_ahead),
`endif
    .lane1_head_slice (cmpl1_head_slice),
    .lane1_push       (merge1_push),
    .lane1_record     (merge1_record),
    .holding          (merge_holding)
  );

  oct_cmpl_output u_cmpl0_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (merge0_push),
    .push_record    (merge0_record),
`ifndef MERGE_2_2
    .push_ahead     (merge0_ahead),
    .other_transfer (cmpl1_transfer),
`endif
    .head_valid     (cmpl0_head_valid),
    .head_slice     (cmpl0_head_slice),
    .backlog        (cmpl0_backlog),
    .cmpl_data      (cmpl0_data),
    .cmpl_ready     (cmpl0_ready),
    .transfer       (cmpl0_transfer)
  );

  oct_cmpl_output u_cmpl1_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (merge1_push),
    .push_record    (merge1_record),
`ifndef MERGE_2_2
    .push_ahead     (merge1_ahead),
    .other_transfer (cmpl0_transfer),
`endif
    .head_valid     (cmpl1_head_valid),
    .head_slice     (cmpl1_head_slice),
    .backlog        (cmpl1_backlog),
    .cmpl_data      (cmpl1_data),
    .cmpl_ready     (cmpl1_ready),
    .transfer       (cmpl1_transfer)
  );

  // Lane view
  // A take is the merge's grant, so we read the grants inside the merge. A transfer's slice and sequence
  // number are the ones that its record carries.
  logic [1:0][7:0] take;
  logic [1:0]      push;
  logic [1:0]      transfer;
  logic [1:0]      shown;
  logic [1:0]      ready;
  logic [95:0]     port_record [2];
  logic [2:0]      transfer_slice [2];
  logic [2:0]      transfer_sequence [2];

  assign take[0] = u_merge.grant0;
  assign take[1] = u_merge.grant1;
  assign push = {merge1_push, merge0_push};
  assign transfer = {cmpl1_transfer, cmpl0_transfer};
  assign shown = {cmpl1_head_valid, cmpl0_head_valid};
  assign ready = {cmpl1_ready, cmpl0_ready};
  assign port_record[0] = cmpl0_data;
  assign port_record[1] = cmpl1_data;
  assign transfer_slice[0] = cmpl0_data[2:0];
  assign transfer_slice[1] = cmpl1_data[2:0];
  assign transfer_sequence[0] = cmpl0_data[5:3];
  assign transfer_sequence[1] = cmpl1_data[5:3];

  // Harness bookkeeping
  logic [1:0]      held [2][8];
  logic [1:0]      lane_held [2];
  logic [1:0][7:0] took;
  logic [2:0]      transferred;
  logic [4:0]      passes [2];
  logic [1:0]      ready_before;
  logic [1:0]      shown_before;
  logic [1:0]      transfer_before;
  logic [5:0]      port_before [2];

  logic [7:0] taken;
  logic [7:0] holds [2];
  logic [1:0] waiting [8];
  logic [7:0] has_waiting;
  logic [1:0] space;
  logic [7:0] allowed [2];
  logic [7:0] could [2];
  logic [7:0] ready_station;
  logic [1:0] pass;
  logic [1:0] queued;
  logic [1:0] waits_for [2][3];
  logic [1:0] in_step;
  logic [1:0] transfer_watched;

  always_comb begin
    taken = took[0] | took[1];
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 8; s++) begin
        holds[l][s] = held[l][s] != 2'd0;
      end
      transfer_watched[l] = transfer[l] && transfer_slice[l] == watched_slice;
      // Records behind the port, with and without the one moving in
      queued[l] = 3'(lane_held[l]) > 3'(shown[l]) + 3'(push[l]);
      space[l] = 3'(lane_held[l]) <= 3'(shown[l]) + 3'd1;
    end

    for (int s = 0; s < 8; s++) begin
      waiting[s] = stored[s] - 2'(taken[s]);
      has_waiting[s] = waiting[s] != 2'd0;
    end

    // In step: the host was ready in the cycle before, no record is behind the port but the one moving in,
    // and that one waits at most for the record at the other lane's port.
    for (int l = 0; l < 2; l++) begin
      in_step[l] = ready_before[l] && !queued[l]
                   && (!push[l] || waits_for[l][lane_held[l] - 2'd1] == 2'd0
                       || (waits_for[l][lane_held[l] - 2'd1] == 2'd1 && shown[1 - l]));
    end

    // May take and could take, with the 2.4 condition that the other lane is in step
    allowed[0] = ~(holds[1] & {8{!in_step[1]}});
    allowed[1] = ~(holds[0] & {8{!in_step[0]}}) & ~take[0];
    for (int l = 0; l < 2; l++) begin
      could[l] = has_waiting & allowed[l] & {8{space[l]}};
      pass[l] = could[l][watched_slice] && take[l] != 8'd0 && !take[l][watched_slice];
    end

    // Stations that both lanes may take
    ready_station = has_waiting & ~(holds[1] & {8{!in_step[1]}}) & ~(holds[0] & {8{!in_step[0]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= '0;
      transferred <= 3'd0;
      ready_before <= 2'b00;
      shown_before <= 2'b00;
      transfer_before <= 2'b00;
      for (int l = 0; l < 2; l++) begin
        lane_held[l] <= 2'd0;
        passes[l] <= 5'd0;
        port_before[l] <= 6'd0;
        for (int s = 0; s < 8; s++) begin
          held[l][s] <= 2'd0;
        end
      end
    end else begin
      took <= take;
      transferred <= transferred + 3'(transfer_watched[0]) + 3'(transfer_watched[1]);
      ready_before <= ready;
      shown_before <= shown;
      transfer_before <= transfer;
      for (int l = 0; l < 2; l++) begin
        port_before[l] <= port_record[l][5:0];
        lane_held[l] <= lane_held[l] + 2'(take[l] != 8'd0) - 2'(transfer[l]);
        for (int s = 0; s < 8; s++) begin
          held[l][s] <= held[l][s] + 2'(take[l][s]) - 2'(transfer[l] && transfer_slice[l] == 3'(s));
        end
        if (take[0][watched_slice] || take[1][watched_slice]) begin
          passes[l] <= 5'd0;
        end else begin
          passes[l] <= passes[l] == 5'd31 ? passes[l] : passes[l] + 5'(pass[l]);
        end
      end
    end
  end

  // Held records of each lane, oldest first
  // A lane transfers its records in the order it took them. For each held record we keep the number of the
  // other lane's held records taken before it, where lane 0 comes first within a cycle, and its stay: the
  // cycles in a row, up to 15, in which it is held and both hosts are ready.
  logic [1:0] older [2][3];
  logic [1:0] older_left [2][3];
  logic [1:0] waits_left [2][3];
  logic [3:0] stay_before [2][3];
  logic [3:0] stay [2][3];
  logic       both_ready;

  assign both_ready = ready == 2'b11;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        older_left[l][k] = older[l][k] - 2'(transfer[1 - l] && older[l][k] != 2'd0);
        waits_left[l][k] = waits_for[l][k] - 2'(transfer[1 - l] && waits_for[l][k] != 2'd0);
        stay[l][k] = 4'd0;
        if (both_ready && 2'(k) < lane_held[l]) begin
          stay[l][k] = stay_before[l][k] == 4'd15 ? 4'd15 : stay_before[l][k] + 4'd1;
        end
      end
      stay_count[l] = stay[l][0];
      for (int k = 1; k < 3; k++) begin
        if (stay[l][k] > stay_count[l]) begin
          stay_count[l] = stay[l][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 3; k++) begin
          older[l][k] <= 2'd0;
          waits_for[l][k] <= 2'd0;
          stay_before[l][k] <= 4'd0;
        end
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 3; k++) begin
          if (transfer[l]) begin
            older[l][k] <= k < 2 ? older_left[l][k + 1] : 2'd0;
            waits_for[l][k] <= k < 2 ? waits_left[l][k + 1] : 2'd0;
            stay_before[l][k] <= k < 2 ? stay[l][k + 1] : 4'd0;
          end else begin
            older[l][k] <= older_left[l][k];
            waits_for[l][k] <= waits_left[l][k];
            stay_before[l][k] <= stay[l][k];
          end
          if (take[l] != 8'd0 && 2'(k) == lane_held[l] - 2'(transfer[l])) begin
            older[l][k] <= lane_held[1 - l] - 2'(transfer[1 - l]) + 2'(l == 1 && take[0] != 8'd0);
            waits_for[l][k] <= (take[l] & holds[1 - l]) != 8'd0 ? lane_held[1 - l] - 2'(transfer[1 - l]) : 2'd0;
          end
        end
      end
    end
  end

  // Cycles in a row before this one in which both hosts were ready, up to 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_run <= 4'd0;
    end else if (both_ready) begin
      ready_run <= ready_run == 4'd15 ? 4'd15 : ready_run + 4'd1;
    end else begin
      ready_run <= 4'd0;
    end
  end

  // Rules
  always_comb begin
    take_waiting = ((take[0] | take[1]) & ~has_waiting) == 8'd0;
    pop_taken = station_pop == taken;
    lanes_apart = (take[0] & take[1]) == 8'd0;
    slice_single = !(transfer[0] && transfer[1] && transfer_slice[0] == transfer_slice[1]);
    record_count = pushed == 3'(waiting[watched_slice]) + 3'(held[0][watched_slice])
                            + 3'(held[1][watched_slice]) + transferred;
    rate = !(space[0] && space[1] && (ready_station & (ready_station - 8'd1)) != 8'd0)
           || (take[0] != 8'd0 && take[1] != 8'd0);
    valid_shown = (queued[0] || queued[1]) ? shown != 2'b00 : 1'b1;
    recovered = in_step == 2'b11 && ((has_waiting & (has_waiting - 8'd1)) == 8'd0
                                     || (take[0] != 8'd0 && take[1] != 8'd0));
    for (int l = 0; l < 2; l++) begin
      take_allowed[l] = (take[l] & ~allowed[l]) == 8'd0;
      take_single[l] = (take[l] & (take[l] - 8'd1)) == 8'd0;
      take_space[l] = take[l] == 8'd0 || space[l];
      push_follows_take[l] = push[l] == (took[l] != 8'd0);
      slice_order[l] = !transfer_watched[l] || transfer_sequence[l] == transferred;
      work_conservation[l] = could[l] == 8'd0 || take[l] != 8'd0;
      valid_held[l] = !(shown_before[l] && !transfer_before[l])
                      || (shown[l] && port_record[l][5:0] == port_before[l]);
      pass_now[l] = pass[l];
      pass_count[l] = passes[l];
    end
  end

  // Lane contents, oldest first: the port, the two queue entries and the record moving in
  logic [1:0]  backlog [2];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [95:0] entry [2][4];
  logic [1:0]  entry_ahead [2][4];
  logic [3:0]  entry_valid [2];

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
`ifndef MERGE_2_2
    entry_ahead[0][0] = 2'd0;
    entry_ahead[1][0] = 2'd0;
    entry_ahead[0][1] = u_cmpl0_output.queue_ahead[read_pointer[0]];
    entry_ahead[1][1] = u_cmpl1_output.queue_ahead[read_pointer[1]];
    entry_ahead[0][2] = u_cmpl0_output.queue_ahead[~read_pointer[0]];
    entry_ahead[1][2] = u_cmpl1_output.queue_ahead[~read_pointer[1]];
    entry_ahead[0][3] = merge0_ahead;
    entry_ahead[1][3] = merge1_ahead;
`else
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 4; i++) begin
        entry_ahead[l][i] = 2'd0;
      end
    end
`endif
    for (int l = 0; l < 2; l++) begin
      entry_valid[l] = {push[l], backlog[l] == 2'd2, backlog[l] != 2'd0, shown[l]};
    end
  end

  // Held records in lane order, read from the lane contents
  logic [2:0] slot_slice [2][3];
  logic [2:0] slot_sequence [2][3];
  logic [1:0] slot_ahead [2][3];
  logic [2:0] slot_watched [2];
  logic [1:0] slot;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        slot_slice[l][k] = 3'd0;
        slot_sequence[l][k] = 3'd0;
        slot_ahead[l][k] = 2'd0;
        slot_watched[l][k] = 1'b0;
      end
      slot = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[l][i]) begin
          for (int k = 0; k < 3; k++) begin
            if (slot == 2'(k)) begin
              slot_slice[l][k] = entry[l][i][2:0];
              slot_sequence[l][k] = entry[l][i][5:3];
              slot_ahead[l][k] = entry_ahead[l][i];
              slot_watched[l][k] = entry[l][i][2:0] == watched_slice;
            end
          end
          slot = slot + 2'd1;
        end
      end
    end
  end

  // Invariants that make the rules inductive
  logic [1:0] entries_of [2][8];
  logic [1:0] earlier_of_slice;
  logic [2:0] earlier_watched;
  logic [1:0] earlier_of_lane0;

  always_comb begin
    station_count = pushed == head_sequence + 3'(stored[watched_slice])
                    && head_sequence + 3'(taken[watched_slice])
                       == transferred + 3'(held[0][watched_slice]) + 3'(held[1][watched_slice]);
    for (int s = 0; s < 8; s++) begin
      station_count = station_count && stored[s] != 2'd3 && (stored[s] != 2'd0 || !taken[s]);
    end

    for (int l = 0; l < 2; l++) begin
      queue_occupancy[l] = 3'(shown[l]) + 3'(backlog[l]) + 3'(push[l]) == 3'(lane_held[l])
                           && backlog[l] != 2'd3
                           && (!push[l] || backlog[l] != 2'd2)
                           && (shown[l] || lane_held[l] != 2'd3)
                           && write_pointer[l] == (read_pointer[l] ^ backlog[l][0])
                           && (took[l] & (took[l] - 8'd1)) == 8'd0
                           && took[l] == (l == 0 ? u_merge.grant0_q : u_merge.grant1_q);
`ifndef MERGE_2_2
      queue_occupancy[l] = queue_occupancy[l] && ready_before == {u_merge.ready1_q, u_merge.ready0_q};
`endif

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

      // The order of both lanes' records: counts never fall towards the back of a lane, and lane 1's counts
      // follow from lane 0's.
      queue_rank[l] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < lane_held[l]) begin
          queue_rank[l] = queue_rank[l] && older[l][k] <= lane_held[1 - l];
          if (k > 0) begin
            queue_rank[l] = queue_rank[l] && older[l][k - 1] <= older[l][k];
          end
          if (l == 1) begin
            earlier_of_lane0 = 2'd0;
            for (int i = 0; i < 3; i++) begin
              if (2'(i) < lane_held[0] && older[0][i] <= 2'(k)) begin
                earlier_of_lane0 = earlier_of_lane0 + 2'd1;
              end
            end
            queue_rank[l] = queue_rank[l] && older[l][k] == earlier_of_lane0;
          end
        end else begin
          queue_rank[l] = queue_rank[l] && older[l][k] == 2'd0;
        end
      end

      // Each record waits for exactly the other lane's earlier records of its slice, a record at the port
      // for none, and the watched slice's records carry their rank among the slice's held records.
      queue_ahead[l] = 1'b1;
      queue_sequence[l] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        earlier_of_slice = 2'd0;
        earlier_watched = transferred;
        for (int j = 0; j < 3; j++) begin
          if (2'(j) < older[l][k] && slot_slice[1 - l][j] == slot_slice[l][k]) begin
            earlier_of_slice = earlier_of_slice + 2'd1;
          end
          if (2'(j) < older[l][k] && slot_watched[1 - l][j]) begin
            earlier_watched = earlier_watched + 3'd1;
          end
          if (j < k && slot_watched[l][j]) begin
            earlier_watched = earlier_watched + 3'd1;
          end
        end
        if (2'(k) < lane_held[l]) begin
          queue_ahead[l] = queue_ahead[l] && slot_ahead[l][k] == earlier_of_slice;
        end
        if (slot_watched[l][k]) begin
          queue_sequence[l] = queue_sequence[l] && slot_sequence[l][k] == earlier_watched;
        end
      end
      queue_ahead[l] = queue_ahead[l] && (shown[l] || backlog[l] == 2'd0 || entry_ahead[l][1] != 2'd0);

      // While both hosts are ready, the oldest held record leaves in every cycle unless it is still moving
      // in. A record with five older ones has both lanes full, so two of them leave in its first cycle.
      stay_order[l] = !push[l] || stay_before[l][lane_held[l] - 2'd1] == 4'd0;
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < lane_held[l]) begin
          stay_order[l] = stay_order[l] && (5'(stay_before[l][k]) + 5'(k) + 5'(older[l][k]) <= 5'd4
                                            || (stay_before[l][k] == 4'd0 && 3'(k) + 3'(older[l][k]) <= 3'd5));
        end else begin
          stay_order[l] = stay_order[l] && stay_before[l][k] == 4'd0;
        end
      end
    end
  end

endmodule
