// Reference model of the tracker in abstract per-domain and per-slot state

// The model keeps the state that the interface specification describes, with no pipeline and no tables.
// Every operation takes one descriptor or one command and returns its drop class, command status or release
// record, as if the slice had processed it whole. The slice holds the same state in its macros, and we read
// the macros against the model as follows, for local domain l = domain / 8 and slot k of slice s = domain % 8.
//
//   scoreboard word of l        next_seq, open_count and error of domains[8 * l + s]
//   done-window word of l       bit i is set exactly when done holds the sequence number next_seq + i, for
//                               i below window. Bit 0 is never set between operations, because a done head
//                               is released at once, and bits at and above window stay clear.
//   context words of k          open, required, end_known, local domain, seq, bytes, message_end and cookie of
//                               slots[128 * s + k]. Once the end is known the slice may store the bytes
//                               still missing, which is message_end - bytes.
//
// check_invariants() tests the facts that make this mapping hold: open_count equals the number of open slots
// of the domain, every open message lies inside the window and is not done, and no done message lies at
// position 0 or at or beyond the window.

package oct_ref_model;

  localparam int SLICES = 8;
  localparam int DOMAINS = 512;
  localparam int SLOTS = 128;
  localparam int MAX_WINDOW = 64;

  localparam int OP_DOMAIN_INIT = 0;
  localparam int OP_DOMAIN_READ = 1;
  localparam int OP_SLOT_READ = 2;
  localparam int OP_SLOT_FLUSH = 3;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_NO_MATCH = 2;

  localparam logic [31:0] ID_VALUE = 32'h4F43_5401;

  typedef enum int {
    DROP_MALFORMED = 0,
    DROP_TAG_MISMATCH = 1,
    DROP_OUT_OF_WINDOW = 2,
    DROP_DUPLICATE = 3,
    DROP_OVERRUN = 4,
    DROP_NONE = 5
  } drop_class_e;

  typedef struct packed {
    logic [21:0] reserved;
    logic [23:0] cookie;
    logic        required;
    logic        last;
    logic [15:0] length;
    logic [31:0] offset;
    logic [15:0] seq;
    logic [6:0]  slot;
    logic [8:0]  domain;
  } descriptor_t;

  typedef struct packed {
    logic        error;
    logic [23:0] cookie;
    logic [31:0] bytes;
    logic [6:0]  slot;
    logic [6:0]  count;
    logic [15:0] first_seq;
    logic [8:0]  domain;
  } record_t;

  // Snapshot of a command's results, with the bits that the specification fixes
  typedef struct packed {
    logic [127:0] value;
    logic [127:0] mask;
  } result_snapshot_t;

  function automatic logic [127:0] make_descriptor(int domain, int slot, int seq, longint offset, int length,
                                                   bit last, bit required, int cookie);
    // Kept out of line, because the bench calls it from many places
    /* verilator no_inline_task */
    descriptor_t descriptor;

    descriptor = '0;
    descriptor.domain = 9'(domain);
    descriptor.slot = 7'(slot);
    descriptor.seq = 16'(seq);
    descriptor.offset = 32'(offset);
    descriptor.length = 16'(length);
    descriptor.last = last;
    descriptor.required = required;
    descriptor.cookie = 24'(cookie);
    return descriptor;
  endfunction

  function automatic string drop_name(drop_class_e drop);
    case (drop)
      DROP_MALFORMED: return "malformed";
      DROP_TAG_MISMATCH: return "tag mismatch";
      DROP_OUT_OF_WINDOW: return "out of window";
      DROP_DUPLICATE: return "duplicate";
      DROP_OVERRUN: return "overrun";
      default: return "accepted";
    endcase
  endfunction

  function automatic string record_text(record_t record);
    // Kept out of line, because the bench calls it from many places
    /* verilator no_inline_task */
    return $sformatf("domain %0d first_seq %0d count %0d slot %0d bytes %0d cookie 0x%06h error %0d",
                     record.domain, record.first_seq, record.count, record.slot, record.bytes, record.cookie,
                     record.error);
  endfunction

  function automatic string descriptor_text(logic [127:0] bits);
    // Kept out of line, because the bench calls it from many places
    /* verilator no_inline_task */
    descriptor_t descriptor;

    descriptor = bits;
    return $sformatf("domain %0d slot %0d seq %0d offset %0d length %0d last %0d required %0d cookie 0x%06h%s",
                     descriptor.domain, descriptor.slot, descriptor.seq, descriptor.offset, descriptor.length,
                     descriptor.last, descriptor.required, descriptor.cookie,
                     (descriptor.reserved != 0) ? " reserved set" : "");
  endfunction

  class domain_state;
    bit [15:0] next_seq;
    int        open_count;
    bit        error;
    bit        done[bit [15:0]];
  endclass

  class slot_state;
    bit        used;
    bit        open;
    bit        required;
    bit        end_known;
    bit [8:0]  domain;
    bit [15:0] seq;
    // The end is the last packet's offset plus its length in full, so a message may end past 2^32. The count
    // wraps at 2^32 only while the end is unknown.
    bit [32:0] bytes;
    bit [32:0] message_end;
    bit [23:0] cookie;
  endclass

  class slice_state;
    bit [31:0] accepted;
    bit [31:0] released;
    bit [31:0] drops[5];
    bit [31:0] cmd_arg;
    bit [31:0] cmd;
    bit [31:0] cmd_status;
    bit        status_known;
    bit [31:0] results[4];
    bit [31:0] result_mask[4];
  endclass

  class tracker_model;
    int           window;
    domain_state  domains[DOMAINS];
    slot_state    slots[SLICES * SLOTS];
    slice_state   slices[SLICES];
    bit [31:0]    lane_descriptors[2];
    bit [31:0]    lane_records[2];

    // Watched domain and slot keep a history of their command results, for reads against traffic
    int                watch_domain;
    int                watch_slice;
    int                watch_slot;
    longint            now;
    result_snapshot_t  domain_history[$];
    longint            domain_history_time[$];
    result_snapshot_t  slot_history[$];
    longint            slot_history_time[$];

    function new();
      window = MAX_WINDOW;
      foreach (domains[i]) domains[i] = new();
      foreach (slots[i]) slots[i] = new();
      foreach (slices[i]) slices[i] = new();
      watch_domain = -1;
      watch_slice = -1;
      watch_slot = -1;
      reset();
    endfunction

    function void reset();
      foreach (domains[i]) begin
        domains[i].next_seq = 0;
        domains[i].open_count = 0;
        domains[i].error = 0;
        domains[i].done.delete();
      end

      foreach (slots[i]) begin
        slots[i].used = 0;
        slots[i].open = 0;
        slots[i].required = 0;
        slots[i].end_known = 0;
        slots[i].domain = 0;
        slots[i].seq = 0;
        slots[i].bytes = 0;
        slots[i].message_end = 0;
        slots[i].cookie = 0;
      end

      foreach (slices[i]) begin
        slices[i].accepted = 0;
        slices[i].released = 0;
        foreach (slices[i].drops[j]) slices[i].drops[j] = 0;
        slices[i].cmd_arg = 0;
        slices[i].cmd = 0;
        slices[i].cmd_status = 0;
        slices[i].status_known = 0;
        foreach (slices[i].results[j]) begin
          slices[i].results[j] = 0;
          slices[i].result_mask[j] = 0;
        end
      end

      lane_descriptors[0] = 0;
      lane_descriptors[1] = 0;
      lane_records[0] = 0;
      lane_records[1] = 0;
      domain_history.delete();
      domain_history_time.delete();
      slot_history.delete();
      slot_history_time.delete();
      note_watched();
    endfunction

    function slot_state slot_of(int slice, int slot);
      return slots[slice * SLOTS + slot];
    endfunction

    function bit [15:0] position_of(int domain, bit [15:0] seq);
      return seq - domains[domain].next_seq;
    endfunction

    function bit is_done(int domain, bit [15:0] seq);
      return domains[domain].done.exists(seq);
    endfunction

    // Done positions as the DOMAIN_READ result shows them
    function bit [63:0] done_word(int domain);
      bit [63:0] word;

      word = '0;
      for (int i = 0; i < window; i++) begin
        if (domains[domain].done.exists(16'(domains[domain].next_seq + 16'(i)))) word[i] = 1'b1;
      end
      return word;
    endfunction

    function result_snapshot_t domain_read_result(int domain);
      result_snapshot_t snapshot;
      bit [63:0] word;

      word = done_word(domain);
      snapshot.value = '0;
      snapshot.mask = '0;
      snapshot.value[15:0] = domains[domain].next_seq;
      snapshot.value[23:16] = 8'(domains[domain].open_count);
      snapshot.value[24] = domains[domain].error;
      snapshot.value[63:32] = word[31:0];
      snapshot.value[95:64] = word[63:32];
      snapshot.mask[24:0] = '1;
      snapshot.mask[95:32] = '1;
      return snapshot;
    endfunction

    function result_snapshot_t slot_read_result(int slice, int slot);
      result_snapshot_t snapshot;
      slot_state context_state;

      context_state = slot_of(slice, slot);
      snapshot.value = '0;
      snapshot.mask = '0;
      snapshot.value[0] = context_state.open;
      snapshot.mask[0] = 1'b1;
      if (context_state.used) begin
        snapshot.value[1] = context_state.required;
        snapshot.value[2] = context_state.end_known;
        snapshot.value[13:8] = context_state.domain[8:3];
        snapshot.value[31:16] = context_state.seq;
        snapshot.value[63:32] = context_state.bytes[31:0];
        snapshot.value[95:64] = context_state.message_end[31:0];
        snapshot.value[119:96] = context_state.cookie;
        snapshot.mask[2:1] = '1;
        snapshot.mask[13:8] = '1;
        snapshot.mask[31:16] = '1;
        snapshot.mask[63:32] = '1;
        if (context_state.end_known) snapshot.mask[95:64] = '1;
        snapshot.mask[119:96] = '1;
      end
      return snapshot;
    endfunction

    function void note_watched();
      result_snapshot_t snapshot;

      if (watch_domain >= 0) begin
        snapshot = domain_read_result(watch_domain);
        if (domain_history.size() == 0 || domain_history[$] != snapshot) begin
          domain_history.push_back(snapshot);
          domain_history_time.push_back(now);
        end
      end
      if (watch_slot >= 0) begin
        snapshot = slot_read_result(watch_slice, watch_slot);
        if (slot_history.size() == 0 || slot_history[$] != snapshot) begin
          slot_history.push_back(snapshot);
          slot_history_time.push_back(now);
        end
      end
    endfunction

    // Release of the head and of the run of done messages behind it
    function record_t release_run(int slot_index, bit [31:0] bytes);
      record_t record;
      slot_state head;
      domain_state state;
      int count;

      head = slots[slot_index];
      state = domains[head.domain];
      count = 1;
      while (count < window && state.done.exists(16'(state.next_seq + 16'(count)))) count++;

      record.domain = head.domain;
      record.first_seq = state.next_seq;
      record.count = 7'(count);
      record.slot = 7'(slot_index % SLOTS);
      record.bytes = bytes;
      record.cookie = head.cookie;
      record.error = state.error;

      state.error = 0;
      for (int i = 1; i < count; i++) state.done.delete(16'(state.next_seq + 16'(i)));
      state.next_seq = 16'(state.next_seq + 16'(count));
      slices[head.domain % SLICES].released++;
      return record;
    endfunction

    // Closing a message, by its last byte or by a flush
    function void close_message(int slot_index, bit [31:0] bytes, output bit released, output record_t record);
      slot_state context_state;
      domain_state state;
      bit [15:0] position;

      context_state = slots[slot_index];
      state = domains[context_state.domain];
      position = context_state.seq - state.next_seq;
      context_state.open = 0;
      state.open_count--;
      released = 0;
      record = '0;

      // Only a message put on two slots can lie outside the window, and closing it marks nothing
      if (int'(position) >= window) return;
      if (position != 0) begin
        state.done[context_state.seq] = 1'b1;
        return;
      end
      record = release_run(slot_index, bytes);
      released = 1;
    endfunction

    function drop_class_e take_descriptor(logic [127:0] bits, output bit released, output record_t record);
      descriptor_t descriptor;
      int slice;
      slot_state context_state;
      domain_state state;
      bit [15:0] position;
      bit opens;
      bit end_known;
      bit [32:0] packet_end;
      bit [32:0] bytes_after;
      drop_class_e drop;

      descriptor = bits;
      slice = int'(descriptor.domain[2:0]);
      context_state = slot_of(slice, int'(descriptor.slot));
      state = domains[descriptor.domain];
      position = descriptor.seq - state.next_seq;
      opens = !context_state.open;
      end_known = !opens && context_state.end_known;
      packet_end = {1'b0, descriptor.offset} + 33'(descriptor.length);
      bytes_after = (opens ? 33'd0 : 33'(context_state.bytes)) + 33'(descriptor.length);
      released = 0;
      record = '0;
      slices[slice].accepted++;

      // Drop tests in the specification's order
      if (descriptor.reserved != 0 || descriptor.length == 0) begin
        drop = DROP_MALFORMED;
      end else if (context_state.open &&
                   (context_state.domain != descriptor.domain || context_state.seq != descriptor.seq)) begin
        drop = DROP_TAG_MISMATCH;
      end else if (int'(position) >= window) begin
        drop = DROP_OUT_OF_WINDOW;
      end else if (opens && state.done.exists(descriptor.seq)) begin
        drop = DROP_DUPLICATE;
      end else if (end_known && bytes_after > context_state.message_end) begin
        drop = DROP_OVERRUN;
      end else if (!end_known && descriptor.last && bytes_after > packet_end) begin
        drop = DROP_OVERRUN;
      end else begin
        drop = DROP_NONE;
      end

      if (drop != DROP_NONE) begin
        slices[slice].drops[drop]++;
        if (drop != DROP_MALFORMED) state.error = 1;
        note_watched();
        return drop;
      end

      // Opening packet
      if (opens) begin
        context_state.used = 1;
        context_state.open = 1;
        context_state.domain = descriptor.domain;
        context_state.seq = descriptor.seq;
        context_state.required = descriptor.required;
        context_state.cookie = descriptor.cookie;
        context_state.end_known = 0;
        context_state.message_end = 0;
        context_state.bytes = 0;
        state.open_count++;
      end

      // Byte count and end
      context_state.bytes = bytes_after;
      if (descriptor.last && !context_state.end_known) begin
        context_state.end_known = 1;
        context_state.message_end = packet_end;
      end
      if (!context_state.end_known) context_state.bytes[32] = 1'b0;

      if (context_state.end_known && context_state.bytes == context_state.message_end) begin
        close_message(slice * SLOTS + int'(descriptor.slot), context_state.message_end[31:0], released, record);
      end
      note_watched();
      return DROP_NONE;
    endfunction

    function void run_command(int slice, bit [31:0] word, output bit released, output record_t record);
      int opcode;
      int domain;
      int slot;
      slice_state registers;
      domain_state state;
      slot_state context_state;
      result_snapshot_t snapshot;

      opcode = int'(word[1:0]);
      domain = int'(word[13:8]) * SLICES + slice;
      slot = int'(word[22:16]);
      registers = slices[slice];
      state = domains[domain];
      context_state = slot_of(slice, slot);
      released = 0;
      record = '0;
      registers.cmd = word;
      registers.status_known = 1;
      registers.cmd_status = STATUS_DONE;

      case (opcode)
        OP_DOMAIN_INIT: begin
          for (int i = 0; i < 4; i++) registers.result_mask[i] = 0;
          if (state.open_count != 0) begin
            registers.cmd_status = STATUS_REFUSED;
          end else begin
            state.next_seq = registers.cmd_arg[15:0];
            state.done.delete();
            state.error = 0;
          end
        end

        OP_DOMAIN_READ: begin
          snapshot = domain_read_result(domain);
          for (int i = 0; i < 3; i++) begin
            registers.results[i] = snapshot.value[32 * i +: 32];
            registers.result_mask[i] = snapshot.mask[32 * i +: 32];
          end
          registers.result_mask[3] = 0;
        end

        OP_SLOT_READ: begin
          snapshot = slot_read_result(slice, slot);
          for (int i = 0; i < 4; i++) begin
            registers.results[i] = snapshot.value[32 * i +: 32];
            registers.result_mask[i] = snapshot.mask[32 * i +: 32];
          end
        end

        default: begin
          for (int i = 0; i < 4; i++) registers.result_mask[i] = 0;
          if (!context_state.open || int'(context_state.domain) != domain) begin
            registers.cmd_status = STATUS_NO_MATCH;
          end else begin
            if (context_state.required) state.error = 1;
            close_message(slice * SLOTS + slot, context_state.end_known ? context_state.message_end[31:0] : 32'd0,
                          released, record);
          end
        end
      endcase
      note_watched();
    endfunction

    // Register map as seen from the port; mask marks the bits that the specification fixes
    function void read_register(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
      int slice;
      int offset;

      value = 0;
      mask = '1;
      if (!address[11]) begin
        case (address[10:0])
          11'h000: value = ID_VALUE;
          11'h001: begin
            value = 1;
            mask = 1;
          end
          11'h002: value = 32'(window);
          11'h004: value = lane_descriptors[0];
          11'h005: value = lane_descriptors[1];
          11'h006: value = lane_records[0];
          11'h007: value = lane_records[1];
          default: value = 0;
        endcase
        return;
      end

      slice = int'(address[10:8]);
      offset = int'(address[7:0]);
      case (offset)
        8'h00: begin
          value = 1;
          mask = 1;
        end
        8'h01: begin
          value = slices[slice].cmd_arg;
          mask = 32'h0000_FFFF;
        end
        8'h02: value = slices[slice].cmd;
        8'h03: begin
          value = slices[slice].cmd_status;
          mask = slices[slice].status_known ? 32'h3 : 32'h0;
        end
        8'h04, 8'h05, 8'h06, 8'h07: begin
          value = slices[slice].results[offset - 4];
          mask = slices[slice].result_mask[offset - 4];
        end
        8'h08: value = slices[slice].accepted;
        8'h09: value = slices[slice].released;
        8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E: value = slices[slice].drops[offset - 8'h0A];
        default: value = 0;
      endcase
    endfunction

    // Returns 1 when the write runs a command, which the caller then passes to run_command
    function bit write_register(bit [11:0] address, bit [31:0] value);
      if (!address[11]) return 0;
      case (address[7:0])
        8'h01: slices[address[10:8]].cmd_arg = value;
        8'h02: return 1;
        default: ;
      endcase
      return 0;
    endfunction

    function string check_invariants();
      int open_slots[DOMAINS];

      foreach (open_slots[i]) open_slots[i] = 0;
      foreach (slots[i]) begin
        if (slots[i].open) begin
          int domain;
          bit [15:0] position;

          domain = int'(slots[i].domain);
          position = slots[i].seq - domains[domain].next_seq;
          open_slots[domain]++;
          if (int'(slots[i].domain[2:0]) != i / SLOTS) return $sformatf("slot %0d open in the wrong slice", i);
          if (int'(position) >= window) return $sformatf("slot %0d open outside the window", i);
          if (domains[domain].done.exists(slots[i].seq)) return $sformatf("slot %0d open and done", i);
          if (slots[i].end_known && slots[i].bytes >= slots[i].message_end) begin
            return $sformatf("slot %0d open with all its bytes", i);
          end
        end
      end

      foreach (domains[i]) begin
        if (open_slots[i] != domains[i].open_count) begin
          return $sformatf("domain %0d open count %0d with %0d open slots", i, domains[i].open_count,
                           open_slots[i]);
        end
        foreach (domains[i].done[seq]) begin
          bit [15:0] position;

          position = seq - domains[i].next_seq;
          if (position == 0 || int'(position) >= window) begin
            return $sformatf("domain %0d done at position %0d", i, position);
          end
        end
      end
      return "";
    endfunction
  endclass

endpackage
