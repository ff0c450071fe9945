// P1: read-modify-write of the context, scoreboard and done tables.
// Each table word comes from the macro or, when the operation in P1 a cycle earlier wrote the same address, from
// that table's bypass register, so only a 2:1 select stands behind the read data. The byte count, tag match,
// window position and drop checks run in parallel with the run length of the done word, and late selects pick
// the words that are written back at the end of the stage.
module oct_slice_update #(
  parameter int WINDOW = 64,
  parameter int COUNT_BITS = $clog2(WINDOW + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clearing,
  input  logic                  op_packet,
  input  logic                  op_init,
  input  logic                  op_domain_read,
  input  logic                  op_slot_read,
  input  logic                  op_flush,
  input  logic                  op_malformed,
  input  logic [5:0]            op_domain,
  input  logic [6:0]            op_slot,
  input  logic [15:0]           op_seq,
  input  logic [31:0]           op_offset,
  input  logic [15:0]           op_length,
  input  logic                  op_last,
  input  logic                  op_required,
  input  logic [23:0]           op_cookie,
  input  logic [31:0]           op_packet_end,
  input  logic                  op_open_done,
  input  logic                  op_context_hit,
  input  logic                  op_domain_hit,
  input  logic [63:0]           context_lo_read,
  input  logic [63:0]           context_hi_read,
  input  logic [63:0]           score_read,
  input  logic [63:0]           done_read,
  output logic                  context_write,
  output logic                  score_write,
  output logic                  done_write,
  output logic [63:0]           context_lo_next,
  output logic [63:0]           context_hi_next,
  output logic [63:0]           score_next,
  output logic [63:0]           done_next,
  output logic                  record_valid,
  output logic [5:0]            record_domain,
  output logic [15:0]           record_first_seq,
  output logic [COUNT_BITS-1:0] record_count,
  output logic [6:0]            record_slot,
  output logic [31:0]           record_bytes,
  output logic [23:0]           record_cookie,
  output logic                  record_error,
  output logic                  drop_malformed,
  output logic                  drop_tag_mismatch,
  output logic                  drop_out_of_window,
  output logic                  drop_duplicate,
  output logic                  drop_overrun,
  output logic                  command_complete,
  output logic [1:0]            command_status,
  output logic [31:0]           result0,
  output logic [31:0]           result1,
  output logic [31:0]           result2,
  output logic [23:0]           result3
);

  localparam int POSITION_BITS = $clog2(WINDOW);
  localparam int POSITION_SPAN = 1 << POSITION_BITS;

  // Bypass registers
  logic [112:0]      context_bypass;
  logic              context_bypass_valid;
  logic [24:0]       score_bypass;
  logic              score_bypass_valid;
  logic [WINDOW-1:0] done_bypass;
  logic              done_bypass_valid;
  logic [112:0]      context_word;
  logic [24:0]       score_word;
  logic [WINDOW-1:0] done_word;

  assign context_word = (op_context_hit && context_bypass_valid) ? context_bypass :
                        {context_hi_read[48:0], context_lo_read};
  assign score_word = (op_domain_hit && score_bypass_valid) ? score_bypass : score_read[24:0];
  assign done_word = (op_domain_hit && done_bypass_valid) ? done_bypass : done_read[WINDOW-1:0];

  // Context fields
  // The count holds the bytes received while the end is unknown and the bytes still missing once it is known,
  // so that done is a compare against the packet length. The end reads 0 until a last packet fixes it.
  logic [31:0] stored_count;
  logic [31:0] stored_end;
  logic        slot_open;
  logic        stored_required;
  logic        stored_end_known;
  logic [5:0]  stored_domain;
  logic [15:0] stored_seq;
  logic [23:0] stored_cookie;

  assign stored_count = context_word[31:0];
  assign stored_end = context_word[63:32];
  assign slot_open = context_word[64];
  assign stored_required = context_word[65];
  assign stored_end_known = context_word[66];
  assign stored_domain = context_word[72:67];
  assign stored_seq = context_word[88:73];
  assign stored_cookie = context_word[112:89];

  // Scoreboard fields
  logic [15:0] next_seq;
  logic [7:0]  open_count;
  logic        error_flag;

  assign next_seq = score_word[15:0];
  assign open_count = score_word[23:16];
  assign error_flag = score_word[24];

  // Tag match
  logic domain_match;
  logic tag_match;
  logic opening;
  logic continuing;
  logic tag_mismatch;

  assign domain_match = stored_domain == op_domain;
  assign tag_match = domain_match && (stored_seq == op_seq);
  assign opening = !slot_open;
  assign continuing = slot_open && tag_match;
  assign tag_mismatch = slot_open && !tag_match;

  // Window position
  logic [15:0]              packet_position;
  logic [15:0]              flush_position;
  logic                     flush_in_window;
  logic                     out_of_window;
  logic                     packet_at_head;
  logic                     flush_at_head;
  logic [POSITION_SPAN-1:0] padded_done;
  logic                     position_done;
  logic                     duplicate;

  assign packet_position = op_seq - next_seq;
  assign flush_position = stored_seq - next_seq;
  assign out_of_window = packet_position >= 16'(WINDOW);
  assign packet_at_head = op_seq == next_seq;
  assign flush_at_head = stored_seq == next_seq;

  // A message that the sender put on two slots can leave a context behind the window. Its flush frees the slot
  // but marks no position, which would belong to another message.
  assign flush_in_window = flush_position < 16'(WINDOW);
  assign padded_done = POSITION_SPAN'(done_word);
  assign position_done = padded_done[packet_position[POSITION_BITS-1:0]];
  assign duplicate = opening && position_done;

  // Byte count
  logic [31:0] count_after_packet;
  logic [31:0] missing_after_packet;
  logic [31:0] missing_after_last;
  logic [31:0] next_count;
  logic [31:0] next_end;
  logic        finishes;
  logic        overruns;

  assign count_after_packet = stored_count + {16'd0, op_length};
  assign missing_after_packet = stored_count - {16'd0, op_length};
  assign missing_after_last = op_offset - stored_count;
  assign next_end = (stored_end_known || !op_last) ? stored_end : op_packet_end;

  // A last packet that fixes the end finishes the message when the bytes counted so far equal its offset, and
  // overruns it when they lie beyond.
  always_comb begin
    if (stored_end_known) begin
      finishes = stored_count == {16'd0, op_length};
      overruns = stored_count < {16'd0, op_length};
      next_count = missing_after_packet;
    end else if (op_last) begin
      finishes = stored_count == op_offset;
      overruns = stored_count > op_offset;
      next_count = missing_after_last;
    end else begin
      finishes = 1'b0;
      overruns = 1'b0;
      next_count = count_after_packet;
    end
  end

  // Drop checks
  logic overrun;
  logic drop;
  logic accepted;
  logic message_done;
  logic flush_match;

  assign overrun = continuing && overruns;
  assign drop = op_malformed || tag_mismatch || out_of_window || duplicate || overrun;
  assign accepted = op_packet && !drop;
  assign message_done = opening ? op_open_done : finishes;
  assign flush_match = op_flush && slot_open && domain_match;

  // Run length
  logic                     at_head;
  logic [POSITION_BITS-1:0] mark_position;
  logic [WINDOW-1:0]        head_done;
  logic [COUNT_BITS-1:0]    run;
  logic [WINDOW-1:0]        shifted_done;
  logic [WINDOW-1:0]        marked_done;
  logic                     release_run;

  assign at_head = op_flush ? flush_at_head : packet_at_head;
  assign mark_position = op_flush ? flush_position[POSITION_BITS-1:0] : packet_position[POSITION_BITS-1:0];
  assign head_done = {done_word[WINDOW-1:1], 1'b1};

  always_comb begin
    run = COUNT_BITS'(WINDOW);
    for (int i = WINDOW - 1; i >= 1; i--) begin
      if (!head_done[i]) begin
        run = COUNT_BITS'(i);
      end
    end
  end

  assign shifted_done = head_done >> run;
  assign marked_done = done_word | (WINDOW'(1) << mark_position);

  // A packet at the head is never out of window or a duplicate, and an overrun never finishes, so we leave those
  // checks out of the release to keep them off its path.
  assign release_run = at_head && (flush_match || (op_packet && !op_malformed && !tag_mismatch && message_done));

  // Scoreboard update
  logic        opened;
  logic        closed;
  logic        error_set;
  logic        init_accepted;
  logic [7:0]  next_open;
  logic [15:0] next_head;
  logic        next_error;
  logic [24:0] score_update;

  assign opened = accepted && opening && !op_open_done;
  assign closed = (accepted && continuing && finishes) || flush_match;
  assign error_set = (op_packet && drop && !op_malformed) || (flush_match && stored_required);
  assign init_accepted = op_init && (open_count == 8'd0);
  assign next_error = !release_run && (error_flag || error_set);
  // At the head the sequence of the message equals next_seq, so we add the run to the operation's own sequence.
  // That keeps the late release select behind the adder instead of in front of its carries.
  logic [15:0] head_seq;
  logic [15:0] released_head;

  assign head_seq = op_flush ? stored_seq : op_seq;
  assign released_head = head_seq + 16'(run);
  assign next_head = release_run ? released_head : next_seq;

  always_comb begin
    if (opened) begin
      next_open = open_count + 8'd1;
    end else if (closed) begin
      next_open = open_count - 8'd1;
    end else begin
      next_open = open_count;
    end
  end

  // The clear writes zero words through the same selects as DOMAIN_INIT, which keeps it off the late paths.
  logic        start_domain;
  logic [15:0] start_seq;

  assign start_domain = op_init || clearing;
  assign start_seq = clearing ? 16'd0 : op_seq;
  assign score_update = start_domain ? {9'd0, start_seq} : {next_error, next_open, next_head};

  // Done word update
  logic [WINDOW-1:0] done_update;

  always_comb begin
    if (start_domain) begin
      done_update = '0;
    end else if (at_head) begin
      done_update = shifted_done;
    end else begin
      done_update = marked_done;
    end
  end

  // Context update
  logic [112:0] opening_context;
  logic [112:0] continuing_context;
  logic [112:0] context_update;
  logic [31:0]  opening_count;
  logic [31:0]  opening_end;

  assign opening_count = op_last ? op_offset : {16'd0, op_length};
  assign opening_end = op_last ? op_packet_end : 32'd0;
  assign opening_context = {op_cookie, op_seq, op_domain, op_last, op_required, !op_open_done, opening_end,
                            opening_count};
  assign continuing_context = {stored_cookie, stored_seq, stored_domain, stored_end_known || op_last,
                               stored_required, !finishes && !op_flush, next_end, next_count};

  always_comb begin
    if (clearing) begin
      context_update = '0;
    end else if (opening) begin
      context_update = opening_context;
    end else begin
      context_update = continuing_context;
    end
  end

  // Table writes
  assign context_write = accepted || flush_match;
  assign score_write = (op_packet && !op_malformed) || flush_match || init_accepted;
  assign done_write = (accepted && message_done) || (flush_match && flush_in_window) || init_accepted;
  assign context_lo_next = context_update[63:0];
  assign context_hi_next = {15'd0, context_update[112:64]};
  assign score_next = {39'd0, score_update};
  assign done_next = 64'(done_update);

  // The bypass registers load every cycle, and the valid bit says whether the word was also written, so an
  // operation never takes up a word that its table does not hold.
  always_ff @(posedge clk) begin
    context_bypass <= context_update;
    score_bypass <= score_update;
    done_bypass <= done_update;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_bypass_valid <= 1'b0;
      score_bypass_valid <= 1'b0;
      done_bypass_valid <= 1'b0;
    end else begin
      context_bypass_valid <= context_write;
      score_bypass_valid <= score_write;
      done_bypass_valid <= done_write;
    end
  end

  // Record
  assign record_valid = release_run;
  assign record_domain = op_domain;
  assign record_first_seq = next_seq;
  assign record_count = run;
  assign record_slot = op_slot;
  assign record_bytes = context_update[63:32];
  assign record_cookie = context_update[112:89];
  assign record_error = error_flag || error_set;

  // Drop classes
  assign drop_malformed = op_packet && op_malformed;
  assign drop_tag_mismatch = op_packet && tag_mismatch;
  assign drop_out_of_window = op_packet && out_of_window;
  assign drop_duplicate = op_packet && duplicate;
  assign drop_overrun = op_packet && overrun;

  // Command results
  logic [63:0] done_positions;
  logic [31:0] bytes_received;

  assign command_complete = op_init || op_domain_read || op_slot_read || op_flush;
  assign done_positions = 64'(done_word);
  assign bytes_received = stored_end_known ? stored_end - stored_count : stored_count;

  always_comb begin
    command_status = 2'd0;
    if (op_init && (open_count != 8'd0)) begin
      command_status = 2'd1;
    end
    if (op_flush && !flush_match) begin
      command_status = 2'd2;
    end
  end

  always_comb begin
    result0 = 32'd0;
    result1 = 32'd0;
    result2 = 32'd0;
    result3 = 24'd0;
    if (op_domain_read) begin
      result0 = {7'd0, error_flag, open_count, next_seq};
      result1 = done_positions[31:0];
      result2 = done_positions[63:32];
    end
    if (op_slot_read) begin
      result0 = {stored_seq, 2'd0, stored_domain, 5'd0, stored_end_known, stored_required, slot_open};
      result1 = bytes_received;
      result2 = stored_end;
      result3 = stored_cookie;
    end
  end

  // Bit WINDOW-1 keeps the last range from being empty at the full window.
  logic unused_read_bits;

  assign unused_read_bits = ^{context_hi_read[63:49], score_read[63:25], done_read[63:WINDOW-1]};

endmodule
