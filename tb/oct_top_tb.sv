// Self-checking top-level testbench of oct_top against the reference model
`timescale 1ns/1ps

module oct_top_tb;
  import oct_ref_model::*;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         desc_valid [2];
  logic [127:0] desc_data [2];
  logic         desc_ready [2];
  logic         cmpl_valid [2];
  logic [95:0]  cmpl_data [2];
  logic         cmpl_ready [2];
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  oct_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_data  (desc_data[0]),
    .desc0_ready (desc_ready[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_data  (desc_data[1]),
    .desc1_ready (desc_ready[1]),
    .cmpl0_valid (cmpl_valid[0]),
    .cmpl0_data  (cmpl_data[0]),
    .cmpl0_ready (cmpl_ready[0]),
    .cmpl1_valid (cmpl_valid[1]),
    .cmpl1_data  (cmpl_data[1]),
    .cmpl1_ready (cmpl_ready[1]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Figures from the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES_MIN = 128;
  localparam int READY_AFTER_RESET = 200;
  localparam int HEAD_LATENCY = 12;
  localparam int HEAD_LATENCY_ASLEEP = 14;
  localparam int LATENCY_BOUND = 16;
  localparam int WAKE_CYCLES = 2;
  localparam int IDLE_STOP_CYCLES = 64;
  localparam real REG_PERIOD_NS = 10.0;

  // Bench limits
  localparam int REG_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int MAX_FAILURES = 20;
  localparam int SLEEP_CYCLES = 400;

  // Both resets are asserted from time 0, before any edge
  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
  end

  // Run settings
  real         period_ns;
  real         drive_ns;
  string       test_name;
  int unsigned seed;
  bit [63:0]   random_state;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 8.0;
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an odd offset and keeps no phase relation to the core clock
  initial begin
    reg_clk = 0;
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Random numbers of the bench's own, so that a seed repeats on every simulator
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Failures
  int failures;
  longint cycle;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Model and expected records per domain
  typedef struct {
    record_t record;
    longint  offer_cycle;
    longint  accept_cycle;
    bit      check_latency;
  } expected_t;

  tracker_model model;
  expected_t    expected[DOMAINS][$];
  int           expected_total;
  int           expected_per_slice[SLICES];
  int           sender_seq[DOMAINS];

  // Descriptor waits counted while a test needs back-to-back transfers
  bit           count_lane_waits;
  int           lane_waits[2];

  // Merge fairness, one lane at a time
  localparam int FAIR_GAP = 16;
  bit           fairness_window;
  int           fairness_lane;
  int           passed_over[2][SLICES];
  int           passed_over_max[2][SLICES];
  longint       passed_over_cycle[2][SLICES];
  int           held_slices[$];

  // Descriptor lanes
  typedef struct {
    logic [127:0] bits;
    int           gap;
    int           expect_drop;
    int           expect_count;
  } lane_item_t;

  // Descriptors waiting to be offered, in a class so that the many calls of send stay small
  class lane_source;
    lane_item_t items[2][$];

    function void push(int lane, logic [127:0] bits, int gap, int expect_drop, int expect_count);
      lane_item_t item;

      item.bits = bits;
      item.gap = gap;
      item.expect_drop = expect_drop;
      item.expect_count = expect_count;
      items[lane].push_back(item);
    endfunction
  endclass

  lane_source lane_queue = new();
  lane_item_t lane_current[2];
  bit         lane_holding[2];
  longint     lane_offer_cycle[2];
  longint     desc_transfers;
  int         cmpl_ready_percent[2];

  // Latency
  bit         latency_checks;
  int         latency_max_offer;
  int         latency_max_accept;
  int         latency_samples;

  // Reset state
  bit         checks_armed;
  bit         clear_pending;
  longint     release_cycle;
  bit         ready_seen[2];
  int         clear_cycles_last;
  bit         core_reset_since_edge;
  int         core_resets;
  bit         valid_at_reset[2];
  real        core_reset_time;

  // Sampled core-side ports
  bit         sampled_desc_valid[2];
  bit         sampled_desc_ready[2];
  bit         sampled_cmpl_valid[2];
  bit         sampled_cmpl_ready[2];
  record_t    sampled_record[2];
  bit         previous_presented[2];
  bit         previous_taken[2];
  record_t    previous_record[2];

  function automatic bit lanes_busy();
    return lane_queue.items[0].size() != 0 || lane_queue.items[1].size() != 0 || lane_holding[0] || lane_holding[1];
  endfunction

  function automatic void send(int lane, logic [127:0] bits, int gap = 0, int expect_drop = -1,
                               int expect_count = -1);
    lane_queue.push(lane, bits, gap, expect_drop, expect_count);
  endfunction

  function automatic int domain_of(int slice, int local_domain);
    return local_domain * SLICES + slice;
  endfunction

  // Single-packet message at the next sequence number of its domain
  function automatic void send_whole(int lane, int domain, int slot, int gap = 0, int expect_count = -1);
    int length;

    length = random_range(1, 9000);
    send(lane, make_descriptor(domain, slot, sender_seq[domain], 0, length, 1, chance(50), int'(random_word())),
         gap, int'(DROP_NONE), expect_count);
    sender_seq[domain] = (sender_seq[domain] + 1) % 65536;
  endfunction

  function automatic void push_expected(record_t record, longint offer_cycle, longint accept_cycle,
                                        bit check_latency);
    expected_t entry;

    entry.record = record;
    entry.offer_cycle = offer_cycle;
    entry.accept_cycle = accept_cycle;
    entry.check_latency = check_latency;
    expected[record.domain].push_back(entry);
    expected_total++;
    expected_per_slice[record.domain % SLICES]++;
  endfunction

  function automatic void accept_descriptor(int lane);
    lane_item_t item;
    drop_class_e drop;
    bit released;
    record_t record;

    item = lane_current[lane];
    model.now = cycle;
    drop = model.take_descriptor(item.bits, released, record);
    model.lane_descriptors[lane]++;
    desc_transfers++;

    if (item.expect_drop >= 0 && int'(drop) != item.expect_drop) begin
      fail($sformatf("bench: the model calls %s %s, the test meant %s", descriptor_text(item.bits),
                     drop_name(drop), drop_name(drop_class_e'(item.expect_drop))));
    end
    if (item.expect_count >= 0 && (released ? int'(record.count) : 0) != item.expect_count) begin
      fail($sformatf("bench: the model releases %0d messages after %s, the test meant %0d",
                     released ? int'(record.count) : 0, descriptor_text(item.bits), item.expect_count));
    end
    if (released) push_expected(record, lane_offer_cycle[lane], cycle, latency_checks);
  endfunction

  function automatic void present_record(int lane, record_t record);
    expected_t entry;
    int accept_latency;
    int offer_latency;

    if (expected[record.domain].size() == 0) begin
      fail($sformatf("lane %0d offers a record that the model does not predict: %s", lane, record_text(record)));
      return;
    end

    entry = expected[record.domain][0];
    if (record != entry.record) begin
      fail($sformatf("lane %0d offers %s, the model expects %s next in this domain", lane, record_text(record),
                     record_text(entry.record)));
      return;
    end

    if (!entry.check_latency) return;
    accept_latency = int'(cycle - entry.accept_cycle);
    offer_latency = int'(cycle - entry.offer_cycle);
    latency_samples++;
    if (accept_latency > latency_max_accept) latency_max_accept = accept_latency;
    if (offer_latency > latency_max_offer) latency_max_offer = offer_latency;
    if (accept_latency != HEAD_LATENCY) begin
      fail($sformatf("head record of domain %0d valid %0d cycles after its descriptor was accepted, not %0d",
                     record.domain, accept_latency, HEAD_LATENCY));
    end
    if (offer_latency > HEAD_LATENCY_ASLEEP) begin
      fail($sformatf("head record of domain %0d valid %0d cycles after its descriptor was offered, over %0d",
                     record.domain, offer_latency, HEAD_LATENCY_ASLEEP));
    end
    if (int'(entry.accept_cycle - entry.offer_cycle) > WAKE_CYCLES) begin
      fail($sformatf("uncontended descriptor of domain %0d accepted %0d cycles after it was offered",
                     record.domain, entry.accept_cycle - entry.offer_cycle));
    end
  endfunction

  function automatic void take_record(int lane, record_t record);
    int slice;

    slice = int'(record.domain % SLICES);
    model.lane_records[lane]++;
    if (expected[record.domain].size() != 0) begin
      void'(expected[record.domain].pop_front());
      expected_total--;
      expected_per_slice[slice]--;
    end

    // Merge fairness: count how often the lane under test passes over each slice that still has records due
    if (fairness_window && lane == fairness_lane) begin
      for (int other = 0; other < SLICES; other++) begin
        if (other == slice) begin
          passed_over[lane][other] = 0;
        end else if (expected_per_slice[other] != 0) begin
          passed_over[lane][other]++;
          if (passed_over[lane][other] > passed_over_max[lane][other]) begin
            passed_over_max[lane][other] = passed_over[lane][other];
            passed_over_cycle[lane][other] = cycle;
          end
        end
      end
    end
    if (!fairness_window && lane != fairness_lane && held_slices.size() < 3) held_slices.push_back(slice);
  endfunction

  // Activity that keeps the clocks running, from the ports and the records still due
  longint idle_since;
  bit     idle_checked;
  int     sleep_cycles_max;

  function automatic bit port_active();
    return sampled_desc_valid[0] || sampled_desc_valid[1] || sampled_cmpl_valid[0] || sampled_cmpl_valid[1] ||
           reg_req || reg_ack || expected_total != 0;
  endfunction

  // Core clock edge: sample, check, then drive after a short delay
  always @(posedge core_clk) begin
    cycle++;
    for (int lane = 0; lane < 2; lane++) begin
      sampled_desc_valid[lane] = desc_valid[lane];
      sampled_desc_ready[lane] = desc_ready[lane];
      sampled_cmpl_valid[lane] = cmpl_valid[lane];
      sampled_cmpl_ready[lane] = cmpl_ready[lane];
      sampled_record[lane] = cmpl_data[lane];
    end

    // Ports while the core reset acts
    if (checks_armed && !core_rst_n && $realtime > core_reset_time) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sampled_desc_ready[lane]) fail($sformatf("desc%0d_ready high during the core reset", lane));
        if (sampled_cmpl_valid[lane]) fail($sformatf("cmpl%0d_valid high during the core reset", lane));
      end
    end

    // Ready after the clear
    if (checks_armed && clear_pending && core_rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (sampled_desc_ready[lane] && !ready_seen[lane]) begin
          ready_seen[lane] = 1;
          if (cycle - release_cycle < CLEAR_CYCLES_MIN) begin
            fail($sformatf("desc%0d_ready rose %0d cycles after the core reset, before the clear of %0d contexts",
                           lane, cycle - release_cycle, CLEAR_CYCLES_MIN));
          end
        end
      end
      if (ready_seen[0] && ready_seen[1]) begin
        clear_pending = 0;
        clear_cycles_last = int'(cycle - release_cycle);
      end else if (cycle - release_cycle > READY_AFTER_RESET) begin
        fail($sformatf("descriptor ready not up %0d cycles after the core reset", READY_AFTER_RESET));
        clear_pending = 0;
      end
    end

    // Clocks stop when idle: both descriptor lanes drop ready within the bound after the last activity
    if (!checks_armed || !core_rst_n || clear_pending || port_active()) begin
      idle_since = cycle;
      idle_checked = 0;
    end else if (!idle_checked && !sampled_desc_ready[0] && !sampled_desc_ready[1]) begin
      idle_checked = 1;
      if (int'(cycle - idle_since) > sleep_cycles_max) sleep_cycles_max = int'(cycle - idle_since);
    end else if (!idle_checked && cycle - idle_since > IDLE_STOP_CYCLES) begin
      idle_checked = 1;
      fail($sformatf("descriptor lanes still ready %0d cycles after the last activity at cycle %0d",
                     IDLE_STOP_CYCLES, idle_since));
    end

    // Descriptor transfers
    for (int lane = 0; lane < 2; lane++) begin
      if (count_lane_waits && sampled_desc_valid[lane] && !sampled_desc_ready[lane]) lane_waits[lane]++;
      if (sampled_desc_valid[lane] && sampled_desc_ready[lane]) begin
        accept_descriptor(lane);
        lane_holding[lane] = 0;
      end
    end

    // Records: hold rule, order rules, then transfers
    for (int lane = 0; lane < 2; lane++) begin
      if (!checks_armed) begin
        // Nothing is judged before the power-on reset has acted
      end else if (sampled_cmpl_valid[lane]) begin
        if (previous_presented[lane] && !previous_taken[lane] && !core_reset_since_edge) begin
          if (sampled_record[lane] != previous_record[lane]) begin
            fail($sformatf("cmpl%0d_data changed before its transfer: %s became %s", lane,
                           record_text(previous_record[lane]), record_text(sampled_record[lane])));
          end
        end else begin
          present_record(lane, sampled_record[lane]);
        end
      end else if (previous_presented[lane] && !previous_taken[lane] && !core_reset_since_edge) begin
        fail($sformatf("cmpl%0d_valid fell before its transfer, record %s", lane,
                       record_text(previous_record[lane])));
      end
    end

    if (checks_armed && sampled_cmpl_valid[0] && sampled_cmpl_valid[1] &&
        sampled_record[0].domain[2:0] == sampled_record[1].domain[2:0]) begin
      fail($sformatf("both release lanes hold records of slice %0d: %s and %s", sampled_record[0].domain[2:0],
                     record_text(sampled_record[0]), record_text(sampled_record[1])));
    end

    for (int lane = 0; lane < 2; lane++) begin
      previous_presented[lane] = checks_armed && sampled_cmpl_valid[lane];
      previous_taken[lane] = previous_presented[lane] && sampled_cmpl_ready[lane];
      previous_record[lane] = sampled_record[lane];
      if (previous_taken[lane]) take_record(lane, sampled_record[lane]);
    end
    core_reset_since_edge = 0;

    #(drive_ns);

    for (int lane = 0; lane < 2; lane++) begin
      if (!lane_holding[lane] && lane_queue.items[lane].size() != 0) begin
        if (lane_queue.items[lane][0].gap > 0) begin
          lane_queue.items[lane][0].gap--;
        end else begin
          lane_current[lane] = lane_queue.items[lane].pop_front();
          lane_holding[lane] = 1;
          lane_offer_cycle[lane] = cycle + 1;
        end
      end
      desc_valid[lane] = lane_holding[lane];
      if (lane_holding[lane]) desc_data[lane] = lane_current[lane].bits;

      if (cmpl_ready_percent[lane] >= 100) cmpl_ready[lane] = 1;
      else if (cmpl_ready_percent[lane] <= 0) cmpl_ready[lane] = 0;
      else cmpl_ready[lane] = chance(cmpl_ready_percent[lane]);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(drive_ns / 2.0);
  endtask

  task automatic wait_lanes_empty(string label);
    int waited;

    waited = 0;
    while (lanes_busy()) begin
      wait_cycles(1);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: descriptors still waiting after %0d cycles", label, DRAIN_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_records(string label);
    int waited;

    waited = 0;
    while (expected_total != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        for (int domain = 0; domain < DOMAINS; domain++) begin
          if (expected[domain].size() != 0) begin
            fail($sformatf("%s: record %s never arrived", label, record_text(expected[domain][0].record)));
          end
        end
        return;
      end
    end
  endtask

  // Everything sent is processed and every predicted record has left
  task automatic drain_body(string label);
    cmpl_ready_percent[0] = 100;
    cmpl_ready_percent[1] = 100;
    wait_lanes_empty(label);
    wait_cycles(48);
    wait_records(label);
    wait_cycles(8);
  endtask

  // Resets
  task automatic assert_core_reset(bit keep_pending);
    core_rst_n = 0;
    core_reset_time = $realtime;
    core_resets++;
    valid_at_reset[0] = desc_valid[0];
    valid_at_reset[1] = desc_valid[1];
    core_reset_since_edge = 1;
    clear_pending = 0;
    model.reset();
    foreach (expected[domain]) expected[domain].delete();
    expected_total = 0;
    foreach (expected_per_slice[slice]) expected_per_slice[slice] = 0;
    foreach (sender_seq[domain]) sender_seq[domain] = 0;
    if (!keep_pending) begin
      lane_queue.items[0].delete();
      lane_queue.items[1].delete();
    end

    #0.001;
    if (checks_armed) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (desc_ready[lane]) fail($sformatf("desc%0d_ready still high just after the core reset was asserted", lane));
        if (cmpl_valid[lane]) fail($sformatf("cmpl%0d_valid still high just after the core reset was asserted", lane));
      end
    end
  endtask

  function automatic void release_core_reset();
    core_rst_n = 1;
    release_cycle = cycle;
    clear_pending = 1;
    ready_seen[0] = 0;
    ready_seen[1] = 0;
  endfunction

  // Core reset at a phase of the cycle, held for the given number of core edges
  task automatic core_reset_pulse(real phase_ns, int cycles, bit keep_pending);
    @(posedge core_clk);
    #(phase_ns);
    assert_core_reset(keep_pending);
    repeat (cycles) @(posedge core_clk);
    #(drive_ns);
    release_core_reset();
  endtask

  task automatic wait_clear(string label);
    int waited;

    waited = 0;
    while (clear_pending || !core_rst_n) begin
      wait_cycles(1);
      waited++;
      if (waited > 4 * READY_AFTER_RESET + 100000) begin
        fail($sformatf("%s: the clear did not end", label));
        return;
      end
    end
  endtask

  // Register port
  bit     reg_checks_armed;
  bit     reg_ack_sampled;
  bit     reg_ack_previous;
  bit     reg_req_previous;
  logic [31:0] reg_rdata_sampled;
  logic [31:0] reg_rdata_previous;
  bit     reg_reset_recent;
  int     reg_aborts;
  bit     reg_request_in_core_reset;
  longint reg_request_cycle;
  longint reg_ack_cycle;
  real    reg_ack_time;
  real    reg_request_time;
  int     reg_accesses;

  always @(posedge reg_clk) begin
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
    if (reg_checks_armed) begin
      if (!reg_rst_n) begin
        if (reg_ack) fail("reg_ack high during the register reset");
      end else if (!reg_reset_recent) begin
        if (reg_ack && !reg_ack_previous && !reg_req) fail("reg_ack rose with no request");
        if (!reg_ack && reg_ack_previous && reg_req_previous && reg_req) fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_previous && reg_rdata != reg_rdata_previous) begin
          fail("reg_rdata changed while reg_ack was high");
        end
        if (reg_ack && !reg_ack_previous && reg_request_in_core_reset && !core_rst_n) begin
          fail("reg_ack rose during the core reset for a request raised in it");
        end
      end
    end
    reg_reset_recent = !reg_rst_n;
    reg_ack_previous = reg_ack;
    reg_req_previous = reg_req;
    reg_rdata_previous = reg_rdata;
  end

  task automatic reg_access_body(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    int aborts_at_start;
    int waited;

    completed = 0;
    rdata = 0;
    waited = 0;
    while (!reg_rst_n || reg_ack_sampled) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register port not idle for an access to 0x%03h", address));
        return;
      end
    end

    @(posedge reg_clk);
    #1.0;
    if (!reg_rst_n) return;
    aborts_at_start = reg_aborts;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    reg_request_in_core_reset = !core_rst_n;
    reg_request_cycle = cycle;
    reg_request_time = $realtime;
    reg_accesses++;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      #1.0;
      if (reg_aborts != aborts_at_start) return;
      if (reg_ack_sampled) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for an access of 0x%03h (write %0d) after %0d register cycles", address, write,
                       REG_TIMEOUT));
        reg_req = 0;
        return;
      end
    end

    rdata = reg_rdata_sampled;
    reg_ack_cycle = cycle;
    reg_ack_time = $realtime;
    reg_req = 0;
    reg_request_in_core_reset = 0;
    completed = 1;

    waited = 0;
    while (reg_ack_sampled && reg_aborts == aborts_at_start) begin
      @(posedge reg_clk);
      #1.0;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to 0x%03h", address));
        return;
      end
    end
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 0;
    reg_req = 0;
    reg_request_in_core_reset = 0;
    reg_aborts++;
    #0.001;
    if (checks_armed && reg_ack) fail("reg_ack still high just after the register reset was asserted");
  endtask

  task automatic release_reg_reset_after(int cycles);
    repeat (cycles) @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1;
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit completed;

    reg_access(0, address, 0, value, completed);
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit completed;

    if (model.write_register(address, value)) begin
      fail("bench: command written through reg_write");
    end
    reg_access(1, address, value, ignored, completed);
  endtask

  task automatic check_register_body(bit [11:0] address, string label);
    bit [31:0] value;
    bit [31:0] want;
    bit [31:0] mask;
    bit completed;

    reg_access_body(0, address, 0, value, completed);
    model.read_register(address, want, mask);
    if (((value ^ want) & mask) != 0) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, the model expects 0x%08h under mask 0x%08h", label,
                     address, value, want, mask));
    end
  endtask

  function automatic bit [11:0] slice_address(int slice, int offset);
    return {1'b1, 3'(slice), 8'(offset)};
  endfunction

  function automatic bit [31:0] command_word(int opcode, int local_domain, int slot);
    return {9'd0, 7'(slot), 2'd0, 6'(local_domain), 6'd0, 2'(opcode)};
  endfunction

  // A command runs in the model when its request is raised, so that a flush record is predicted in time
  task automatic run_command_body(int slice, int opcode, int local_domain, int slot, int want_status,
                                  bit check_results, string label);
    bit [31:0] word;
    bit [31:0] ignored;
    bit released;
    bit completed;
    record_t record;

    word = command_word(opcode, local_domain, slot);
    model.now = cycle;
    model.run_command(slice, word, released, record);
    if (released) push_expected(record, cycle, cycle, 0);
    if (want_status >= 0 && int'(model.slices[slice].cmd_status) != want_status) begin
      fail($sformatf("bench: %s: the model gives command status %0d, the test meant %0d", label,
                     model.slices[slice].cmd_status, want_status));
    end

    reg_access_body(1, slice_address(slice, 8'h02), word, ignored, completed);
    check_register_body(slice_address(slice, 8'h03), {label, ", CMD_STATUS"});
    if (check_results) begin
      for (int i = 0; i < 4; i++) begin
        if (model.slices[slice].result_mask[i] != 0) begin
          check_register_body(slice_address(slice, 8'h04 + i), $sformatf("%s, RESULT%0d", label, i));
        end
      end
    end
  endtask

  task automatic domain_init(int domain, int start, int want_status, string label);
    reg_write(slice_address(domain % SLICES, 8'h01), 32'(start));
    run_command(domain % SLICES, OP_DOMAIN_INIT, domain / SLICES, 0, want_status, 0, label);
  endtask

  task automatic domain_read(int domain, string label);
    run_command(domain % SLICES, OP_DOMAIN_READ, domain / SLICES, 0, STATUS_DONE, 1, label);
  endtask

  task automatic slot_read(int slice, int slot, string label);
    run_command(slice, OP_SLOT_READ, 0, slot, STATUS_DONE, 1, label);
  endtask

  task automatic slot_flush(int domain, int slot, int want_status, string label);
    run_command(domain % SLICES, OP_SLOT_FLUSH, domain / SLICES, slot, want_status, 1, label);
  endtask

  task automatic check_counters(string label);
    for (int address = 12'h004; address <= 12'h007; address++) check_register(12'(address), label);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int offset = 8'h08; offset <= 8'h0E; offset++) check_register(slice_address(slice, offset), label);
    end
  endtask

  task automatic check_model(string label);
    string message;

    message = model.check_invariants();
    if (message != "") fail($sformatf("bench: %s: model invariant broken, %s", label, message));
  endtask

  // Reads against traffic: any state the watched domain or slot held around the access passes
  function automatic bit history_matches(bit use_slot, logic [127:0] value, longint from_cycle, longint to_cycle);
    int size;
    longint start;
    longint valid_until;
    result_snapshot_t snapshot;

    size = use_slot ? model.slot_history.size() : model.domain_history.size();
    for (int i = 0; i < size; i++) begin
      start = use_slot ? model.slot_history_time[i] : model.domain_history_time[i];
      if (i + 1 < size) valid_until = use_slot ? model.slot_history_time[i + 1] : model.domain_history_time[i + 1];
      else valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
      snapshot = use_slot ? model.slot_history[i] : model.domain_history[i];
      if (start <= to_cycle && valid_until > from_cycle && ((value ^ snapshot.value) & snapshot.mask) == 0) return 1;
    end
    return 0;
  endfunction

  task automatic read_against_traffic_body(int slice, int opcode, int local_domain, int slot, string label);
    bit [31:0] word;
    bit [31:0] value;
    bit [31:0] ignored;
    logic [127:0] results;
    bit released;
    bit completed;
    record_t record;
    longint from_cycle;
    longint to_cycle;

    word = command_word(opcode, local_domain, slot);
    model.now = cycle;
    model.run_command(slice, word, released, record);
    from_cycle = cycle - 64;
    reg_access_body(1, slice_address(slice, 8'h02), word, ignored, completed);
    to_cycle = cycle;
    results = '0;
    for (int i = 0; i < (opcode == OP_SLOT_READ ? 4 : 3); i++) begin
      reg_access_body(0, slice_address(slice, 8'h04 + i), 0, value, completed);
      results[32 * i +: 32] = value;
    end
    if (!history_matches(opcode == OP_SLOT_READ, results, from_cycle, to_cycle)) begin
      fail($sformatf("%s: results 0x%032h match no state of the watched domain or slot between cycles %0d and %0d",
                     label, results, from_cycle, to_cycle));
    end
  endtask

  // One thread runs the register accesses and the long waits. The tests hand it steps, so that the simulator
  // compiles each of these routines once and not again at every call.
  localparam int STEP_ACCESS = 0;
  localparam int STEP_CHECK = 1;
  localparam int STEP_COMMAND = 2;
  localparam int STEP_AGAINST = 3;
  localparam int STEP_SETTLE = 4;
  localparam int STEP_DRAIN = 5;

  typedef struct {
    int        kind;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    int        slice;
    int        opcode;
    int        local_domain;
    int        slot;
    int        want_status;
    bit        check_results;
    string     label;
  } step_t;

  step_t     step_queue[$];
  int        steps_issued;
  int        steps_done;
  bit [31:0] step_rdata;
  bit        step_completed;

  task automatic do_step(step_t step);
    int ticket;

    step_queue.push_back(step);
    steps_issued++;
    ticket = steps_issued;
    wait (steps_done >= ticket);
  endtask

  function automatic step_t new_step(int kind, string label);
    step_t step;

    step.kind = kind;
    step.write = 0;
    step.address = 0;
    step.data = 0;
    step.slice = 0;
    step.opcode = 0;
    step.local_domain = 0;
    step.slot = 0;
    step.want_status = -1;
    step.check_results = 0;
    step.label = label;
    return step;
  endfunction

  initial begin
    step_t step;

    forever begin
      wait (step_queue.size() != 0);
      step = step_queue.pop_front();
      case (step.kind)
        STEP_ACCESS: reg_access_body(step.write, step.address, step.data, step_rdata, step_completed);
        STEP_CHECK: check_register_body(step.address, step.label);
        STEP_COMMAND: run_command_body(step.slice, step.opcode, step.local_domain, step.slot, step.want_status,
                                       step.check_results, step.label);
        STEP_AGAINST: read_against_traffic_body(step.slice, step.opcode, step.local_domain, step.slot, step.label);
        STEP_SETTLE: settle_body(step.label);
        default: drain_body(step.label);
      endcase
      steps_done++;
    end
  end

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit completed);
    step_t step;

    step = new_step(STEP_ACCESS, "");
    step.write = write;
    step.address = address;
    step.data = wdata;
    do_step(step);
    rdata = step_rdata;
    completed = step_completed;
  endtask

  task automatic check_register(bit [11:0] address, string label);
    step_t step;

    step = new_step(STEP_CHECK, label);
    step.address = address;
    do_step(step);
  endtask

  task automatic run_command(int slice, int opcode, int local_domain, int slot, int want_status,
                             bit check_results, string label);
    step_t step;

    step = new_step(STEP_COMMAND, label);
    step.slice = slice;
    step.opcode = opcode;
    step.local_domain = local_domain;
    step.slot = slot;
    step.want_status = want_status;
    step.check_results = check_results;
    do_step(step);
  endtask

  task automatic read_against_traffic(int slice, int opcode, int local_domain, int slot, string label);
    step_t step;

    step = new_step(STEP_AGAINST, label);
    step.slice = slice;
    step.opcode = opcode;
    step.local_domain = local_domain;
    step.slot = slot;
    do_step(step);
  endtask

  task automatic settle(string label);
    do_step(new_step(STEP_SETTLE, label));
  endtask

  task automatic drain(string label);
    do_step(new_step(STEP_DRAIN, label));
  endtask

  // Tests
  task automatic settle_body(string label);
    wait_lanes_empty(label);
    wait_cycles(24);
    wait_records(label);
  endtask

  int sleeps_seen;
  int awake_seen;

  task automatic note_sleep();
    if (!desc_ready[0] && !desc_ready[1]) sleeps_seen++;
    else awake_seen++;
  endtask

  // Workload: both lanes busy in every cycle, each descriptor a whole message at its domain's head
  task automatic test_workload();
    longint window_start;
    longint transfers_start;
    real rate;
    int window_cycles;
    int slot_pointer[2];

    window_cycles = 2000;
    slot_pointer[0] = 0;
    slot_pointer[1] = 0;

    // Slices in turn, lane 0 on slices 0 to 3 and lane 1 on slices 4 to 7
    for (int i = 0; i < 1300; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        send_whole(lane, domain_of(lane * 4 + i % 4, (i / 4) % 8), lane * 64 + slot_pointer[lane]);
        slot_pointer[lane] = (slot_pointer[lane] + 1) % 64;
      end
    end

    // One slice per lane, one domain back to back on lane 0 and two domains in turn on lane 1
    for (int i = 0; i < 1100; i++) begin
      send_whole(0, domain_of(1, 8 + (i / 100) % 2), slot_pointer[0]);
      send_whole(1, domain_of(6, 8 + i % 2), 64 + slot_pointer[1]);
      slot_pointer[0] = (slot_pointer[0] + 1) % 64;
      slot_pointer[1] = (slot_pointer[1] + 1) % 64;
    end

    while (desc_transfers == 0) wait_cycles(1);
    wait_cycles(100);
    transfers_start = desc_transfers;
    window_start = cycle;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window_cycles);
    rate = real'(desc_transfers - transfers_start) / real'(cycle - window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE desc_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
    if (desc_transfers - transfers_start < 2 * longint'(window_cycles)) begin
      $display("NOTE %0d descriptors in %0d cycles, below two a cycle", desc_transfers - transfers_start,
               window_cycles);
    end

    drain("workload");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(1500);
    note_sleep();
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (sleeps_seen != 0) $display("descriptor lanes not ready after the idle period");
    else $display("descriptor lanes still ready after the idle period");
  endtask

  // Busy flag against one record
  // A read of SLICE_STATUS meets one whole message to its slice at each offset around the read, counted in core
  // edges from the register clock edge that takes the request. From the descriptor's arrival to the return of
  // its record's credit the slice holds traffic in every cycle, so bit [1] must read 1 without a gap. Malformed
  // descriptors to another slice keep the spine's clock running, so that every trial meets the same wake-up.
  localparam int BUSY_FIRST_OFFSET = -10;
  localparam int BUSY_LAST_OFFSET = 7;
  localparam real EDGE_MARGIN_NS = 0.02;

  real core_edge_time;
  real core_edge_period;

  always @(posedge core_clk) begin
    core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  task automatic busy_against_record(int slice);
    bit           busy_at[int];
    bit [31:0]    value;
    bit           completed;
    logic [127:0] filler;
    longint       taken_cycle;
    real          taken_margin;
    real          start_time;
    int           edges_to_take;
    int           offset;
    int           trials;
    int           first_busy;
    int           last_busy;
    int           other_slice;

    other_slice = (slice + 4) % SLICES;
    filler = make_descriptor(domain_of(other_slice, 13), 13, 0, 0, 10, 1, 1, 'h0D0000);
    filler[106] = 1'b1;
    trials = 0;
    offset = BUSY_FIRST_OFFSET;
    while (offset <= BUSY_LAST_OFFSET) begin
      if (busy_at.exists(offset)) begin
        offset++;
        continue;
      end
      trials++;
      if (trials > 3 * (BUSY_LAST_OFFSET - BUSY_FIRST_OFFSET + 1)) begin
        fail($sformatf("bench: the busy flag sweep of slice %0d never met offset %0d", slice, offset));
        return;
      end

      for (int i = 0; i < 7; i++) send(1, filler, 7, int'(DROP_MALFORMED), 0);
      wait_cycles(16);
      // The request rises one register cycle after this edge and is taken at the next
      @(posedge reg_clk);
      start_time = $realtime;
      #0.5;
      edges_to_take = int'($floor((start_time + 2.0 * REG_PERIOD_NS - core_edge_time) / core_edge_period));
      fork
        reg_access(0, slice_address(slice, 8'h00), 0, value, completed);
        begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          taken_cycle = cycle;
          taken_margin = $realtime - core_edge_time;
        end
        begin
          repeat (offset + edges_to_take - 1) @(posedge core_clk);
          #(drive_ns / 2.0);
          send_whole(0, domain_of(slice, 12), 12, 0, 1);
        end
      join
      wait_cycles(8);

      // A trial whose register edge meets a core edge is not used, since the synchronizer may take either cycle.
      // One that missed its offset is kept, and the offset is tried again.
      if (completed && taken_margin > EDGE_MARGIN_NS && taken_margin < period_ns - EDGE_MARGIN_NS) begin
        busy_at[int'(lane_offer_cycle[0] - taken_cycle)] = value[1];
      end
    end

    settle("busy flag against one record");
    first_busy = BUSY_LAST_OFFSET + 1;
    last_busy = BUSY_FIRST_OFFSET - 1;
    foreach (busy_at[at]) begin
      if (busy_at[at] && at < first_busy) first_busy = at;
      if (busy_at[at] && at > last_busy) last_busy = at;
    end
    if (last_busy < first_busy) begin
      fail($sformatf("slice %0d: SLICE_STATUS[1] never reads 1 with a record in the slice", slice));
    end else if (first_busy <= BUSY_FIRST_OFFSET || last_busy >= BUSY_LAST_OFFSET) begin
      fail($sformatf("bench: SLICE_STATUS[1] of slice %0d reads 1 from offset %0d to %0d, up to an end of the sweep",
                     slice, first_busy, last_busy));
    end else begin
      for (int at = first_busy; at <= last_busy; at++) begin
        if (!busy_at[at]) begin
          fail($sformatf("slice %0d: SLICE_STATUS[1] reads 0 at offset %0d, between reads of 1 at %0d and %0d",
                         slice, at, first_busy, last_busy));
        end
      end
    end
    $display("SLICE_STATUS[1] of slice %0d reads 1 from offset %0d to %0d, in %0d trials", slice, first_busy, last_busy,
             trials);
  endtask

  // Latency of uncontended head messages, awake and after sleeping
  task automatic test_latency();
    latency_checks = 1;
    wait_cycles(20);

    // Every slice from both lanes
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        send_whole(lane, domain_of(slice, lane), lane * 64 + slice, 0, 1);
        settle("latency per slice");
        wait_cycles(3);
      end
    end

    // A head completed by its second packet, and a head that releases a run
    send(0, make_descriptor(50, 5, 0, 100, 28, 1, 1, 'h000222), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(50, 5, 0, 0, 100, 0, 1, 'h000222), 4, int'(DROP_NONE), 1);
    settle("latency second packet");
    send(1, make_descriptor(59, 70, 1, 0, 64, 1, 1, 'h000111), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(59, 71, 2, 0, 64, 1, 0, 'h000112), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(59, 72, 0, 0, 64, 1, 1, 'h000110), 6, int'(DROP_NONE), 3);
    settle("latency run");

    // After the block has slept
    for (int i = 0; i < 3; i++) begin
      wait_cycles(SLEEP_CYCLES);
      note_sleep();
      send_whole(i % 2, domain_of(3 + i, 2 + i % 2), (i % 2) * 64 + 20 + i, 0, 1);
      settle("latency after sleep");
    end

    // Offered at every offset from the last record, on one lane or both
    for (int offset = 0; offset < 64; offset++) begin
      wait_cycles(offset);
      if (offset % 3 != 1) send_whole(0, domain_of(offset % 4, 4), 30 + offset % 8, 0, 1);
      if (offset % 3 != 0) send_whole(1, domain_of(4 + offset % 4, 5), 94 + offset % 8, 0, 1);
      settle("latency offsets");
    end

    // Register accesses with the block asleep
    wait_cycles(SLEEP_CYCLES);
    note_sleep();
    check_register(12'h000, "ID while asleep");
    check_register(12'h004, "DESC0_COUNT while asleep");
    check_register(slice_address(5, 8'h09), "RELEASED while asleep");
    wait_cycles(SLEEP_CYCLES);
    send_whole(1, domain_of(7, 6), 100, 0, 1);
    settle("latency after register accesses");

    // A record held by the queue engine across a sleep
    latency_checks = 0;
    cmpl_ready_percent[0] = 0;
    cmpl_ready_percent[1] = 0;
    send_whole(0, domain_of(6, 6), 40, 0, 1);
    wait_cycles(SLEEP_CYCLES);
    if (expected_total != 1) fail("bench: the held record is not waiting");
    cmpl_ready_percent[0] = 100;
    cmpl_ready_percent[1] = 100;
    settle("record held across a sleep");

    // SLICE_STATUS against one record in each slice
    for (int slice = 0; slice < SLICES; slice++) busy_against_record(slice);

    $display("FIGURE head_latency_cycles %0d", latency_max_offer);
    $display("latency over %0d head records: at most %0d cycles from acceptance, %0d from offer",
             latency_samples, latency_max_accept, latency_max_offer);
    $display("descriptor lanes not ready after %0d of %0d idle periods", sleeps_seen, sleeps_seen + awake_seen);
    if (latency_max_offer > LATENCY_BOUND) begin
      fail($sformatf("head latency %0d cycles, over the bound of %0d", latency_max_offer, LATENCY_BOUND));
    end
  endtask

  // Directed cases of order, drops, flushes and commands
  task automatic ordering_example();
    domain_init(3, 5, STATUS_DONE, "example, DOMAIN_INIT");
    send(0, make_descriptor(3, 1, 6, 0, 40, 1, 1, 'h600006), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(3, 2, 5, 0, 100, 0, 1, 'h500005), 0, int'(DROP_NONE), 0);
    settle("example");
    domain_read(3, "example, message 6 done");
    send(0, make_descriptor(3, 2, 5, 100, 28, 1, 1, 'h500005), 0, int'(DROP_NONE), 2);
    settle("example");
    domain_read(3, "example, after the record");
    slot_read(3, 2, "example, slot of message 5");
  endtask

  task automatic ordering_back_to_back();
    // Three messages on one slot, every packet in the cycle after the one before
    for (int message = 0; message < 3; message++) begin
      for (int packet = 0; packet < 4; packet++) begin
        send(1, make_descriptor(12, 70, message, 64 * packet, 64, packet == 3, 1, 'h0C0000 + message), 0,
             int'(DROP_NONE), packet == 3 ? 1 : 0);
      end
    end

    // Two messages on two slots, packets alternating
    send(1, make_descriptor(12, 71, 3, 0, 10, 0, 1, 'h0C0003), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(12, 72, 4, 0, 20, 0, 0, 'h0C0004), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(12, 71, 3, 10, 10, 0, 1, 'h0C0003), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(12, 72, 4, 20, 20, 1, 0, 'h0C0004), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(12, 71, 3, 20, 10, 1, 1, 'h0C0003), 0, int'(DROP_NONE), 2);
    settle("back to back");
    domain_read(12, "back to back");
  endtask

  task automatic ordering_out_of_order();
    send(0, make_descriptor(21, 41, 1, 300, 50, 1, 1, 'h150001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(21, 40, 0, 200, 56, 1, 1, 'h150000), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(21, 42, 2, 0, 77, 1, 0, 'h150002), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(21, 41, 1, 0, 300, 0, 1, 'h150001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(21, 40, 0, 0, 100, 0, 1, 'h150000), 0, int'(DROP_NONE), 0);
    settle("out of order");
    domain_read(21, "out of order, two done behind the head");
    slot_read(5, 40, "out of order, open head");
    send(0, make_descriptor(21, 40, 0, 100, 100, 0, 1, 'h150000), 0, int'(DROP_NONE), 3);
    settle("out of order");
    slot_read(5, 40, "out of order, closed head");
  endtask

  task automatic ordering_runs();
    for (int seq = 1; seq <= 5; seq++) begin
      send(1, make_descriptor(30, 64 + seq, seq, 0, 8 * seq, 1, seq % 2, 'h1E0000 + seq), 0, int'(DROP_NONE), 0);
    end
    send(1, make_descriptor(30, 64, 0, 0, 16, 1, 1, 'h1E0000), 0, int'(DROP_NONE), 6);

    // A run as long as the window
    for (int seq = 7; seq < 6 + model.window; seq++) begin
      send(1, make_descriptor(30, 64 + seq % 32, seq, 0, seq, 1, 1, 'h1E0000 + seq), 0, int'(DROP_NONE), 0);
    end
    settle("full window");
    domain_read(30, "full window");
    send(1, make_descriptor(30, 100, 6 + model.window, 0, 5, 1, 1, 'h1E00FF), 0, int'(DROP_OUT_OF_WINDOW), 0);
    send(1, make_descriptor(30, 100, 6, 0, 5, 1, 1, 'h1E0006), 0, int'(DROP_NONE), model.window);
    settle("full window");
    domain_read(30, "after the full window");
  endtask

  task automatic ordering_required();
    // Not required at the head
    send(0, make_descriptor(33, 1, 0, 0, 10, 1, 0, 'h210000), 0, int'(DROP_NONE), 1);

    // Not required, complete before the earlier required one
    send(0, make_descriptor(33, 2, 1, 0, 10, 0, 1, 'h210001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(33, 3, 2, 0, 10, 1, 0, 'h210002), 0, int'(DROP_NONE), 0);
    settle("required");
    domain_read(33, "not required done behind a required head");
    send(0, make_descriptor(33, 2, 1, 10, 10, 1, 1, 'h210001), 0, int'(DROP_NONE), 2);

    // Not required at the head, waiting for its own bytes
    send(0, make_descriptor(33, 4, 3, 0, 10, 0, 0, 'h210003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(33, 5, 4, 0, 10, 1, 1, 'h210004), 0, int'(DROP_NONE), 0);
    settle("required");
    slot_read(1, 4, "not required head, open");
    send(0, make_descriptor(33, 4, 3, 10, 1, 1, 0, 'h210003), 0, int'(DROP_NONE), 2);
    settle("required");
  endtask

  task automatic ordering_drops();
    logic [127:0] bits;

    // Malformed: reserved bits and zero length, no error flag
    bits = make_descriptor(57, 8, 0, 0, 10, 1, 1, 'h390000);
    bits[106] = 1'b1;
    send(0, bits, 0, int'(DROP_MALFORMED), 0);
    bits = make_descriptor(57, 8, 0, 0, 10, 1, 1, 'h390000);
    bits[127] = 1'b1;
    send(0, bits, 0, int'(DROP_MALFORMED), 0);
    send(0, make_descriptor(57, 8, 0, 0, 0, 1, 1, 'h390000), 0, int'(DROP_MALFORMED), 0);
    settle("malformed");
    domain_read(57, "after malformed drops");
    send(0, make_descriptor(57, 8, 0, 0, 10, 1, 1, 'h390000), 0, int'(DROP_NONE), 1);

    // Tag mismatch from another domain of the slice and from another message of the domain
    send(0, make_descriptor(42, 10, 0, 0, 100, 0, 1, 'h2A0000), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(50, 10, 0, 0, 100, 1, 1, 'h320000), 0, int'(DROP_TAG_MISMATCH), 0);
    send(0, make_descriptor(42, 10, 1, 0, 100, 1, 1, 'h2A0001), 0, int'(DROP_TAG_MISMATCH), 0);

    // Out of window, duplicate and both kinds of overrun
    send(0, make_descriptor(42, 11, model.window, 0, 10, 1, 1, 'h2A0040), 0, int'(DROP_OUT_OF_WINDOW), 0);
    send(0, make_descriptor(42, 12, 2, 0, 30, 1, 1, 'h2A0002), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(42, 12, 2, 0, 30, 1, 1, 'h2A0002), 0, int'(DROP_DUPLICATE), 0);
    send(0, make_descriptor(42, 13, 1, 50, 50, 1, 1, 'h2A0001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(42, 13, 1, 0, 51, 0, 1, 'h2A0001), 0, int'(DROP_OVERRUN), 0);
    send(0, make_descriptor(42, 10, 0, 0, 20, 1, 1, 'h2A0000), 0, int'(DROP_OVERRUN), 0);
    settle("drops");
    domain_read(42, "after the drops");
    slot_read(2, 10, "open head after the drops");
    slot_read(2, 13, "message with its end after an overrun");

    send(0, make_descriptor(42, 13, 1, 0, 50, 0, 1, 'h2A0001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(42, 10, 0, 100, 50, 1, 1, 'h2A0000), 0, int'(DROP_NONE), 3);

    // A last packet after the end is known counts its bytes and its own end is ignored
    send(0, make_descriptor(42, 14, 3, 100, 28, 1, 0, 'h2A0003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(42, 14, 3, 0, 50, 1, 0, 'h2A0003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(42, 14, 3, 50, 50, 0, 0, 'h2A0003), 0, int'(DROP_NONE), 1);

    // A repeat after the release is out of window
    send(0, make_descriptor(42, 15, 0, 0, 20, 1, 1, 'h2A0000), 0, int'(DROP_OUT_OF_WINDOW), 0);
    send(0, make_descriptor(42, 15, 4, 0, 20, 1, 1, 'h2A0004), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(50, 16, 0, 0, 40, 1, 1, 'h320000), 0, int'(DROP_NONE), 1);
    settle("drops");

    // Slot 9 of domains 3 and 11 is one context, of domains 3 and 4 two
    send(0, make_descriptor(3, 9, 7, 0, 10, 0, 1, 'h030007), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(11, 9, 0, 0, 10, 1, 1, 'h0B0000), 0, int'(DROP_TAG_MISMATCH), 0);
    send(0, make_descriptor(4, 9, 0, 0, 10, 1, 1, 'h040000), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(3, 9, 7, 10, 10, 1, 1, 'h030007), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(11, 9, 0, 0, 10, 1, 1, 'h0B0000), 0, int'(DROP_NONE), 1);
    settle("shared slot");
  endtask

  task automatic ordering_flush();
    // Required head with no end, flushed with a done message behind it
    send(1, make_descriptor(55, 80, 0, 0, 10, 0, 1, 'h370000), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(55, 81, 1, 0, 10, 1, 1, 'h370001), 0, int'(DROP_NONE), 0);
    settle("flush");
    slot_flush(55, 80, STATUS_DONE, "flush of a required head");
    settle("flush");

    // Not required head with its end known
    send(1, make_descriptor(55, 82, 2, 50, 50, 1, 0, 'h370002), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(55, 83, 3, 0, 10, 0, 1, 'h370003), 0, int'(DROP_NONE), 0);
    settle("flush");
    slot_flush(55, 82, STATUS_DONE, "flush of a not required head");
    settle("flush");

    // Required message behind the head
    send(1, make_descriptor(55, 84, 4, 0, 5, 0, 1, 'h370004), 0, int'(DROP_NONE), 0);
    settle("flush");
    slot_flush(55, 84, STATUS_DONE, "flush behind the head");
    domain_read(55, "after a flush behind the head");
    send(1, make_descriptor(55, 83, 3, 10, 10, 1, 1, 'h370003), 0, int'(DROP_NONE), 2);
    settle("flush");

    // Flushes that match nothing
    slot_flush(55, 85, STATUS_NO_MATCH, "flush of a free slot");
    slot_flush(55, 83, STATUS_NO_MATCH, "flush of a closed slot");
    send(1, make_descriptor(55, 86, 5, 0, 10, 0, 0, 'h370005), 0, int'(DROP_NONE), 0);
    settle("flush");
    slot_flush(47, 86, STATUS_NO_MATCH, "flush naming another domain");
    slot_read(7, 86, "slot after a flush that matched nothing");
    slot_read(7, 80, "flushed slot");
    send(1, make_descriptor(55, 86, 5, 10, 10, 1, 0, 'h370005), 0, int'(DROP_NONE), 1);
    settle("flush");
    check_register(slice_address(7, 8'h02), "CMD read back");
  endtask

  task automatic ordering_init();
    send(0, make_descriptor(60, 20, 0, 0, 10, 0, 1, 'h3C0000), 0, int'(DROP_NONE), 0);
    settle("init");
    domain_init(60, 100, STATUS_REFUSED, "DOMAIN_INIT with an open message");
    domain_read(60, "after a refused DOMAIN_INIT");
    send(0, make_descriptor(60, 20, 0, 10, 10, 1, 1, 'h3C0000), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(60, 21, 2, 0, 10, 1, 1, 'h3C0002), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(60, 22, 1 + model.window, 0, 10, 1, 1, 'h3C0041), 0, int'(DROP_OUT_OF_WINDOW), 0);
    settle("init");
    domain_read(60, "done position and error before DOMAIN_INIT");
    domain_init(60, 16'hFFFE, STATUS_DONE, "DOMAIN_INIT near the wrap");
    domain_read(60, "after DOMAIN_INIT");

    // A run across the wrap of the sequence numbers
    send(0, make_descriptor(60, 23, 16'hFFFF, 0, 10, 1, 1, 'h3CFFFF), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(60, 24, 0, 0, 10, 1, 0, 'h3C0000), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(60, 25, 1, 0, 10, 1, 1, 'h3C0001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(60, 26, 16'hFFFE, 0, 10, 1, 1, 'h3CFFFE), 0, int'(DROP_NONE), 4);
    send(0, make_descriptor(60, 27, 2 + model.window, 0, 10, 1, 1, 'h3C0042), 0, int'(DROP_OUT_OF_WINDOW), 0);
    send(0, make_descriptor(60, 27, 16'hFFFD, 0, 10, 1, 1, 'h3CFFFD), 0, int'(DROP_OUT_OF_WINDOW), 0);
    settle("init");
    domain_read(60, "after the wrap");
  endtask

  task automatic ordering_both_lanes();
    // Both lanes on one slice in every cycle
    for (int i = 0; i < 64; i++) begin
      send_whole(0, domain_of(0, i % 4), i % 64);
      send_whole(1, domain_of(0, 4 + i % 4), 64 + i % 64);
    end
    settle("both lanes on one slice");

    // Packets of one message on both lanes in one cycle
    send(0, make_descriptor(44, 1, 0, 0, 100, 0, 1, 'h2C0000), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(44, 1, 0, 100, 28, 1, 1, 'h2C0000), 0, int'(DROP_NONE), 1);
    settle("one message on both lanes");

    // Two messages of one domain on both lanes, then their head
    send(0, make_descriptor(44, 2, 2, 0, 30, 1, 1, 'h2C0002), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(44, 66, 3, 0, 40, 1, 0, 'h2C0003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(44, 3, 1, 0, 50, 1, 1, 'h2C0001), 1, int'(DROP_NONE), 3);
    settle("one domain on both lanes");
  endtask

  task automatic ordering_against_traffic();
    // Domain 25 holds an open head with done messages behind it
    send(0, make_descriptor(25, 6, 0, 0, 10, 0, 1, 'h190000), 0, int'(DROP_NONE), 0);
    for (int seq = 1; seq <= 3; seq++) begin
      send(0, make_descriptor(25, 6 + seq, seq, 0, 10, 1, 1, 'h190000 + seq), 0, int'(DROP_NONE), 0);
    end
    settle("against traffic");

    // Domain 17 of the same slice runs two-packet messages meanwhile
    model.watch_domain = 17;
    model.watch_slice = 1;
    model.watch_slot = 5;
    model.domain_history.delete();
    model.domain_history_time.delete();
    model.slot_history.delete();
    model.slot_history_time.delete();
    model.now = cycle;
    model.note_watched();
    for (int seq = 0; seq < 150; seq++) begin
      send(0, make_descriptor(17, 5, seq, 0, 64, 0, seq % 3 != 0, 'h110000 + seq), random_range(0, 6));
      send(0, make_descriptor(17, 5, seq, 64, 64, 1, seq % 3 != 0, 'h110000 + seq), random_range(0, 6));
    end

    read_against_traffic(1, OP_DOMAIN_READ, 2, 0, "DOMAIN_READ against traffic");
    read_against_traffic(1, OP_SLOT_READ, 0, 5, "SLOT_READ against traffic");
    domain_init(25, 7, STATUS_REFUSED, "DOMAIN_INIT refused against traffic");
    read_against_traffic(1, OP_DOMAIN_READ, 2, 0, "DOMAIN_READ against traffic");
    slot_flush(25, 6, STATUS_DONE, "SLOT_FLUSH against traffic of another domain");
    read_against_traffic(1, OP_SLOT_READ, 0, 5, "SLOT_READ against traffic");
    settle("against traffic");
    model.watch_domain = -1;
    model.watch_slot = -1;
    domain_read(25, "after the flush against traffic");
    domain_init(25, 7, STATUS_DONE, "DOMAIN_INIT accepted");
    send(0, make_descriptor(25, 6, 7, 0, 10, 1, 1, 'h190007), 0, int'(DROP_NONE), 1);
    settle("against traffic");
  endtask

  // Finding R2: done word of domain e, then a middle packet of domain d, then domain d again
  task automatic ordering_bypass();
    int variant;

    for (variant = 0; variant < 4; variant++) begin
      int e;
      int d;
      int base;

      e = (variant % 2 == 0) ? 10 : 18;
      d = (variant % 2 == 0) ? 18 : 10;
      base = 30 + 8 * variant;

      send(0, make_descriptor(e, base, 2 * variant, 0, 10, 0, 1, 'h0E0000), 0, int'(DROP_NONE), 0);
      send(0, make_descriptor(d, base + 1, 2 * variant, 0, 10, 0, 1, 'h0D0000), 0, int'(DROP_NONE), 0);
      settle("bypass setup");
      send_whole(1, domain_of(5, 3), 120, 0, 1);
      settle("bypass setup");

      // Z, A and B in consecutive cycles
      send(0, make_descriptor(e, base + 2, 2 * variant + 1, 0, 10, 1, 1, 'h0E0001), 0, int'(DROP_NONE), 0);
      case (variant)
        0: send(0, make_descriptor(d, base + 1, 2 * variant, 10, 10, 0, 1, 'h0D0000), 0, int'(DROP_NONE), 0);
        1: send(0, make_descriptor(d, base + 4, 2 * variant + 2, 0, 10, 0, 1, 'h0D0002), 0, int'(DROP_NONE), 0);
        2: send(0, make_descriptor(d, base + 1, 2 * variant + 9, 0, 10, 1, 1, 'h0D0009), 0,
                int'(DROP_TAG_MISMATCH), 0);
        default: send(0, make_descriptor(d, base + 1, 2 * variant, 10, 10, 0, 1, 'h0D0000), 0, int'(DROP_NONE), 0);
      endcase
      if (variant < 3) begin
        send(0, make_descriptor(d, base + 3, 2 * variant + 3, 0, 10, 1, 1, 'h0D0003), 0, int'(DROP_NONE), 0);
      end else begin
        send(0, make_descriptor(d, base + 1, 2 * variant, 20, 5, 1, 1, 'h0D0000), 0, int'(DROP_NONE), 1);
      end
      settle("bypass");
      domain_read(d, "bypass, domain d");
      domain_read(e, "bypass, domain e");

      // Close everything the variant opened
      if (variant < 3) begin
        send(0, make_descriptor(d, base + 1, 2 * variant, variant == 0 ? 20 : 10, 5, 1, 1, 'h0D0000), 0,
             int'(DROP_NONE), -1);
      end
      if (variant == 1) send(0, make_descriptor(d, base + 4, 2 * variant + 2, 10, 1, 1, 1, 'h0D0002), 0,
                             int'(DROP_NONE), -1);
      send(0, make_descriptor(e, base, 2 * variant, 10, 10, 1, 1, 'h0E0000), 0, int'(DROP_NONE), 2);
      settle("bypass");
      domain_read(d, "bypass, domain d closed");
      if (model.domains[d].open_count != 0 || model.domains[e].open_count != 0) fail("bench: bypass case left open messages");
      sender_seq[d] = model.domains[d].next_seq;
      sender_seq[e] = model.domains[e].next_seq;
      for (int seq = int'(model.domains[d].next_seq); seq < 2 * variant + 2; seq++) begin
        if (!model.is_done(d, 16'(seq))) send(0, make_descriptor(d, base + 5, seq, 0, 3, 1, 1, 'h0D0000 + seq));
      end
      settle("bypass");
      if (int'(model.domains[d].next_seq) < 2 * variant + 2) begin
        for (int seq = int'(model.domains[d].next_seq); seq < 2 * variant + 2; seq++) begin
          if (!model.is_done(d, 16'(seq))) send(0, make_descriptor(d, base + 6, seq, 0, 3, 1, 1, 'h0D0000 + seq));
        end
        settle("bypass");
      end
      domain_init(d, 2 * variant + 2, -1, "bypass, next variant");
      domain_init(e, 2 * variant + 2, -1, "bypass, next variant");
    end
  endtask

  task automatic ordering_registers();
    check_register(12'h003, "unmapped top address");
    check_register(12'h010, "unmapped top address");
    check_register(12'h7FF, "unmapped top address");
    reg_write(12'h000, 32'h0);
    check_register(12'h000, "ID after a write");
    reg_write(12'h7F0, 32'hFFFF_FFFF);
    check_register(12'h7F0, "unmapped address after a write");
    for (int slice = 0; slice < SLICES; slice++) check_register(slice_address(slice, 8'h00), "SLICE_STATUS");
    check_register(slice_address(0, 8'h0F), "unmapped slice offset");
    check_register(slice_address(3, 8'h80), "unmapped slice offset");
    check_register(slice_address(7, 8'hFF), "unmapped slice offset");
    reg_write(slice_address(5, 8'h01), 32'h0000_BEEF);
    check_register(slice_address(5, 8'h01), "CMD_ARG");
    reg_write(slice_address(5, 8'h08), 32'h1234_5678);
    check_register(slice_address(5, 8'h08), "ACCEPTED after a write");
    reg_write(12'h004, 32'h1234_5678);
    check_register(12'h004, "DESC0_COUNT after a write");
  endtask

  // Model counterexamples, mapped onto domains 166 and 174 of slice 6
  task automatic ordering_model_cases();
    int d0;
    int d1;

    d0 = domain_of(6, 20);
    d1 = domain_of(6, 21);

    // Repeat completes a message: a repeated last packet supplies the missing bytes
    send(0, make_descriptor(d0, 110, 0, 1, 1, 1, 1, 'hA60000), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 110, 0, 1, 1, 1, 1, 'hA60000), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(d0, 110, 0, 0, 1, 0, 1, 'hA60000), 0, int'(DROP_OUT_OF_WINDOW), 0);
    settle("repeat completes message");
    domain_read(d0, "repeat completes message");

    // Repeat stalls a message: a repeated first packet leaves the count past the end
    send(1, make_descriptor(d1, 111, 0, 0, 2, 0, 1, 'hAE0000), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(d1, 111, 0, 0, 2, 0, 1, 'hAE0000), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(d1, 111, 0, 2, 1, 1, 1, 'hAE0000), 0, int'(DROP_OVERRUN), 0);
    settle("repeat stalls message");
    slot_read(6, 111, "repeat stalls message, stuck slot");
    slot_flush(d1, 111, STATUS_DONE, "repeat stalls message, flush");
    settle("repeat stalls message");

    // Overrun before count: the last packet's own end lies below the bytes counted plus its length
    send(0, make_descriptor(d0, 112, 1, 0, 1, 0, 1, 'hA60001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 112, 1, 0, 1, 0, 1, 'hA60001), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 112, 1, 1, 1, 1, 1, 'hA60001), 0, int'(DROP_OVERRUN), 0);
    settle("overrun before count");
    slot_read(6, 112, "overrun before count, open slot");
    slot_flush(d0, 112, STATUS_DONE, "overrun before count, flush");
    settle("overrun before count");

    // Flush behind the window: message 1 of d1 on two slots, the first left behind the window
    send(1, make_descriptor(d1, 113, 1, 0, 1, 0, 1, 'hAE0001), 0, int'(DROP_NONE), 0);
    send(1, make_descriptor(d1, 114, 1, 0, 2, 1, 0, 'hAE0001), 0, int'(DROP_NONE), 1);
    settle("flush behind the window");
    send(1, make_descriptor(d1, 113, 1, 1, 1, 1, 1, 'hAE0001), 0, int'(DROP_OUT_OF_WINDOW), 0);
    settle("flush behind the window");
    domain_init(d1, 5, STATUS_REFUSED, "flush behind the window, DOMAIN_INIT");
    domain_read(d1, "flush behind the window, stale context");
    slot_flush(d1, 113, STATUS_DONE, "flush behind the window, flush");
    domain_read(d1, "flush behind the window, after the flush");
    slot_read(6, 113, "flush behind the window, flushed slot");
    send(1, make_descriptor(d1, 115, 2, 0, 9, 1, 1, 'hAE0002), 0, int'(DROP_NONE), 1);
    settle("flush behind the window");

    // Bypass missing: two operations on one slot in consecutive cycles
    send(0, make_descriptor(d0, 116, 3, 0, 1, 0, 1, 'hA60003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 116, 2, 0, 1, 0, 1, 'hA60002), 0, int'(DROP_TAG_MISMATCH), 0);
    send(0, make_descriptor(d0, 116, 3, 1, 1, 1, 1, 'hA60003), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 117, 2, 0, 4, 1, 1, 'hA60002), 0, int'(DROP_NONE), 2);
    settle("bypass missing");
    domain_read(d0, "bypass missing");

    // Bypass on write only: a drop that writes no context sits between two operations on one slot
    send(0, make_descriptor(d0, 118, 5, 0, 1, 0, 1, 'hA60005), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 119, 4 + model.window, 0, 1, 0, 1, 'hA60044), 0, int'(DROP_OUT_OF_WINDOW), 0);
    send(0, make_descriptor(d0, 119, 4, 0, 1, 0, 1, 'hA60004), 0, int'(DROP_NONE), 0);
    send(0, make_descriptor(d0, 119, 4, 1, 1, 1, 1, 'hA60004), 0, int'(DROP_NONE), 1);
    send(0, make_descriptor(d0, 118, 5, 1, 1, 1, 1, 'hA60005), 0, int'(DROP_NONE), 1);
    settle("bypass on write only");
    domain_read(d0, "bypass on write only");
    sender_seq[d0] = model.domains[d0].next_seq;
    sender_seq[d1] = model.domains[d1].next_seq;
  endtask

  // Overrun of a known end by a length with one bit set, and a malformed packet that would have finished the
  // message, on every slice. Bit k of the length decides each overrun.
  task automatic ordering_overrun_sweep();
    logic [127:0] bits;
    int domain;

    for (int k = 1; k < 16; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        domain = domain_of(slice, 40);
        send(slice / 4, make_descriptor(domain, 90, k - 1, (1 << k) - 1, 1, 1, k % 2, 'h280000 + k), 0,
             int'(DROP_NONE), 0);
        send(slice / 4, make_descriptor(domain, 90, k - 1, 0, 1 << k, 0, k % 2, 'h280000 + k), 0,
             int'(DROP_OVERRUN), 0);
        bits = make_descriptor(domain, 90, k - 1, 0, (1 << k) - 1, 0, k % 2, 'h280000 + k);
        bits[106 + k] = 1'b1;
        send(slice / 4, bits, 0, int'(DROP_MALFORMED), 0);
        send(slice / 4, make_descriptor(domain, 90, k - 1, 0, (1 << k) - 1, 0, k % 2, 'h280000 + k), 0,
             int'(DROP_NONE), 1);
      end
    end
    settle("overrun sweep");
    for (int slice = 0; slice < SLICES; slice++) sender_seq[domain_of(slice, 40)] = 15;
  endtask

  // Every domain once: a message behind the head, then the head, which releases both. Local domain 63 of
  // each slice starts near the top of the sequence numbers and runs across the wrap.
  task automatic ordering_all_domains();
    int domain;
    int seq;

    for (int slice = 0; slice < SLICES; slice++) begin
      domain_init(domain_of(slice, 63), 16'hFFF0 + slice, STATUS_DONE, "all domains, start near the wrap");
      sender_seq[domain_of(slice, 63)] = 16'hFFF0 + slice;
    end

    for (int local_domain = 0; local_domain < 64; local_domain++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        domain = domain_of(slice, local_domain);
        if (model.domains[domain].open_count != 0 || model.domains[domain].done.size() != 0) continue;
        seq = int'(model.domains[domain].next_seq);
        send(slice / 4, make_descriptor(domain, 126, seq + 1, 0, 1 + domain, 1, 1, 'h500000 + domain), 0,
             int'(DROP_NONE), 0);
        send(slice / 4, make_descriptor(domain, 127, seq, 0, 1000 + domain, 1, 0, 'h600000 + domain), 0,
             int'(DROP_NONE), 2);
        sender_seq[domain] = (seq + 2) % 65536;
      end
    end

    // Runs across the wrap in local domain 63
    for (int slice = 0; slice < SLICES; slice++) begin
      domain = domain_of(slice, 63);
      for (int i = 0; i < 24; i++) begin
        send_whole(slice / 4, domain, 100 + i % 8);
      end
    end
    settle("all domains");
    for (int slice = 0; slice < SLICES; slice++) domain_read(domain_of(slice, 63), "all domains, after the wrap");
  endtask

  // Configuration writes to every slice with read back
  task automatic ordering_slice_registers();
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        reg_write(slice_address(slice, 8'h01), 32'h5A00_0000 + 32'(slice * 4097 + round * 771));
      end
      for (int slice = SLICES - 1; slice >= 0; slice--) begin
        check_register(slice_address(slice, 8'h01), "CMD_ARG read back");
        check_register(slice_address(slice, 8'h02), "CMD read back");
        check_register(slice_address(slice, 8'h08), "ACCEPTED");
      end
    end
  endtask

  task automatic test_ordering();
    ordering_registers();
    ordering_example();
    ordering_back_to_back();
    ordering_out_of_order();
    ordering_runs();
    ordering_required();
    ordering_drops();
    ordering_flush();
    ordering_init();
    ordering_both_lanes();
    ordering_against_traffic();
    ordering_bypass();
    ordering_model_cases();
    ordering_overrun_sweep();
    ordering_all_domains();
    ordering_slice_registers();
    settle("ordering");
    check_counters("ordering");
  endtask

  // Random traffic in rounds: each round sends batches of messages out of order, with injected faults, then
  // flushes what is stuck and fills what is missing so that every domain ends at its sender's sequence number
  logic [127:0] batch_packets[DOMAINS][$];
  int           slot_pointer[DOMAINS];
  int           active_domains[$];

  function automatic int slot_base(int domain);
    return (domain / SLICES) * 32;
  endfunction

  function automatic int lane_of(int domain);
    return (domain / SLICES) % 2;
  endfunction

  function automatic void build_batch(int domain, int messages);
    logic [127:0] packet;
    int total;
    int packets;
    int offset;
    int length;
    int slot;
    bit required;
    int cookie;
    int index;
    int kind;

    batch_packets[domain].delete();
    for (int message = 0; message < messages; message++) begin
      total = random_range(1, 6000);
      packets = random_range(1, total < 4 ? total : 4);
      slot = slot_base(domain) + (slot_pointer[domain] + message) % 32;
      required = chance(60);
      cookie = int'(random_word());
      offset = 0;
      for (int p = 0; p < packets; p++) begin
        if (p == packets - 1) length = total - offset;
        else length = random_range(1, total - offset - (packets - 1 - p));
        batch_packets[domain].push_back(make_descriptor(domain, slot, (sender_seq[domain] + message) % 65536, offset,
                                                        length, p == packets - 1, required, cookie));
        offset += length;
      end
    end

    // Shuffle
    for (int i = batch_packets[domain].size() - 1; i > 0; i--) begin
      index = random_range(0, i);
      packet = batch_packets[domain][i];
      batch_packets[domain][i] = batch_packets[domain][index];
      batch_packets[domain][index] = packet;
    end

    // Faults
    if (chance(35)) begin
      kind = random_range(0, 3);
      index = random_range(0, batch_packets[domain].size() - 1);
      packet = batch_packets[domain][index];
      case (kind)
        0: begin
          if (chance(50)) packet[106 + random_range(0, 21)] = 1'b1;
          else packet[79:64] = 16'd0;
        end
        1: ;
        2: packet[31:16] = 16'((sender_seq[domain] + messages + model.window + random_range(0, 50)) % 65536);
        default: begin
          packet[15:9] = 7'(slot_base(domain) + (slot_pointer[domain] + messages) % 32);
          packet[31:16] = 16'((sender_seq[domain] + messages + model.window + random_range(0, 50)) % 65536);
        end
      endcase
      index = random_range(index + 1, batch_packets[domain].size());
      if (index == batch_packets[domain].size()) batch_packets[domain].push_back(packet);
      else batch_packets[domain].insert(index, packet);
    end

    sender_seq[domain] = (sender_seq[domain] + messages) % 65536;
    slot_pointer[domain] = (slot_pointer[domain] + messages + 1) % 32;
  endfunction

  task automatic random_round(int max_messages);
    int lane_domains[$];
    int pick;
    int domain;

    foreach (active_domains[i]) build_batch(active_domains[i], random_range(1, max_messages));
    for (int lane = 0; lane < 2; lane++) begin
      lane_domains.delete();
      foreach (active_domains[i]) begin
        if (lane_of(active_domains[i]) == lane) lane_domains.push_back(active_domains[i]);
      end
      while (lane_domains.size() != 0) begin
        pick = random_range(0, lane_domains.size() - 1);
        domain = lane_domains[pick];
        send(lane, batch_packets[domain].pop_front(), chance(15) ? random_range(1, 3) : 0);
        if (batch_packets[domain].size() == 0) lane_domains.delete(pick);
      end
    end
  endtask

  task automatic repair_domains(string label);
    int open_slots[$];
    int open_positions[$];
    int missing;
    int slot;
    int domain;
    int fillers;
    bit [15:0] seq;

    foreach (active_domains[i]) begin
      domain = active_domains[i];
      open_slots.delete();
      open_positions.delete();
      for (int k = 0; k < SLOTS; k++) begin
        slot_state context_state;

        context_state = model.slot_of(domain % SLICES, k);
        if (context_state.open && int'(context_state.domain) == domain) begin
          open_slots.push_back(k);
          open_positions.push_back(int'(model.position_of(domain, context_state.seq)));
        end
      end
      while (open_slots.size() != 0) begin
        int best;

        best = 0;
        foreach (open_positions[j]) if (open_positions[j] < open_positions[best]) best = j;
        slot_flush(domain, open_slots[best], STATUS_DONE, {label, ", flush of a stuck message"});
        open_slots.delete(best);
        open_positions.delete(best);
      end

      missing = (sender_seq[domain] - int'(model.domains[domain].next_seq) + 65536) % 65536;
      if (missing >= 32768) missing = 0;
      foreach (model.domains[domain].done[done_seq]) begin
        if (int'(model.position_of(domain, done_seq)) + 1 > missing) begin
          missing = int'(model.position_of(domain, done_seq)) + 1;
        end
      end
      sender_seq[domain] = (int'(model.domains[domain].next_seq) + missing) % 65536;
      fillers = 0;
      for (int j = 0; j < missing; j++) begin
        seq = 16'(int'(model.domains[domain].next_seq) + j);
        if (!model.is_done(domain, seq)) begin
          slot = slot_base(domain) + (slot_pointer[domain] + fillers) % 32;
          send(lane_of(domain), make_descriptor(domain, slot, seq, 0, random_range(1, 3000), 1, chance(50),
                                                int'(random_word())), 0, int'(DROP_NONE));
          fillers++;
        end
      end
      slot_pointer[domain] = (slot_pointer[domain] + fillers + 1) % 32;
    end

    drain(label);
    foreach (active_domains[i]) begin
      domain = active_domains[i];
      if (int'(model.domains[domain].next_seq) != sender_seq[domain] || model.domains[domain].open_count != 0) begin
        fail($sformatf("bench: %s left domain %0d at next_seq %0d with %0d open, the sender is at %0d", label,
                       domain, model.domains[domain].next_seq, model.domains[domain].open_count,
                       sender_seq[domain]));
      end
    end
  endtask

  task automatic choose_active_domains(int per_slice);
    active_domains.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int local_domain = 0; local_domain < per_slice; local_domain++) begin
        active_domains.push_back(domain_of(slice, local_domain));
        slot_pointer[domain_of(slice, local_domain)] = 0;
      end
    end
  endtask

  task automatic random_rounds(int rounds, int max_messages, string label);
    int percents[4];
    int domain;

    percents = '{100, 70, 40, 15};
    for (int round = 0; round < rounds; round++) begin
      cmpl_ready_percent[0] = percents[random_range(0, 3)];
      cmpl_ready_percent[1] = percents[random_range(0, 3)];
      random_round(max_messages);
      wait_lanes_empty(label);
      drain(label);
      repair_domains(label);
      domain = active_domains[random_range(0, active_domains.size() - 1)];
      domain_read(domain, {label, ", DOMAIN_READ after a round"});
      slot_read(domain % SLICES, slot_base(domain) + random_range(0, 31), {label, ", SLOT_READ after a round"});
      check_model(label);
    end
  endtask

  // Finding R1: bursts held by the queue engine past the point where the gates close
  task automatic release_bursts();
    int domain;

    for (int burst = 0; burst < 5; burst++) begin
      cmpl_ready_percent[0] = 0;
      cmpl_ready_percent[1] = (burst == 3) ? 100 : 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int j = 0; j < ((burst % 2 == 1) ? 12 : 6); j++) begin
          domain = domain_of(slice, j % 2);
          send_whole(lane_of(domain), domain, slot_base(domain) + slot_pointer[domain]);
          slot_pointer[domain] = (slot_pointer[domain] + 1) % 32;
        end
      end
      wait_cycles(150);
      cmpl_ready_percent[0] = (burst == 2) ? 50 : 100;
      cmpl_ready_percent[1] = (burst == 2) ? 50 : 100;
      wait_lanes_empty("release bursts");
      wait_records("release bursts");
      wait_cycles(150);
    end
  endtask

  // One slice at a time on each lane, with the release lanes held, until the output queue, the credits and
  // the input queue are full and the lane stops. Then the records are let out.
  task automatic fill_slices();
    int domain;
    longint transfers;
    longint start;
    int stalled;

    for (int pair = 0; pair < 4; pair++) begin
      cmpl_ready_percent[0] = 0;
      cmpl_ready_percent[1] = 0;
      for (int i = 0; i < 40; i++) begin
        for (int lane = 0; lane < 2; lane++) begin
          domain = domain_of(pair + 4 * lane, 8 + i % 8);
          send_whole(lane, domain, 64 + (i % 32));
        end
      end

      // The lanes stop once the slices hold all they can
      stalled = 0;
      start = desc_transfers;
      transfers = desc_transfers;
      while (stalled < 40) begin
        wait_cycles(1);
        if (desc_transfers == transfers) stalled++;
        else stalled = 0;
        transfers = desc_transfers;
      end
      if (!lanes_busy()) fail($sformatf("fill of slices %0d and %0d: every descriptor was taken with the lanes held",
                                        pair, pair + 4));
      if (pair == 0) $display("slices 0 and 4 took %0d descriptors with the release lanes held", transfers - start);
      cmpl_ready_percent[0] = (pair % 2 == 0) ? 100 : 60;
      cmpl_ready_percent[1] = (pair % 2 == 0) ? 100 : 60;
      wait_lanes_empty("fill slices");
      wait_records("fill slices");
    end
  endtask

  // Every slice holds a backlog while only one release lane is ready. Each slice that the other lane does not
  // block must be served by the ready lane at least once in every FAIR_GAP of its transfers, from the round
  // robin of eight stations. The ready lane is first given three records of slice 4 and the held lane one
  // record each of slices 5 to 7, so that the ready lane serves slices 0 to 4. A lone record goes to lane 0
  // while lane 0 has room, so lane 0 is always filled first.
  task automatic merge_fairness(int lane);
    int other_lane;
    int domain;
    int worst;
    int worst_slice;

    other_lane = 1 - lane;
    cmpl_ready_percent[0] = 0;
    cmpl_ready_percent[1] = 0;
    for (int step = 0; step < 2; step++) begin
      if (step == lane) begin
        for (int i = 0; i < 3; i++) send_whole(1, domain_of(4, 20), 48 + i);
      end else begin
        for (int slice = 5; slice < SLICES; slice++) send_whole(1, domain_of(slice, 20), 48);
      end
      wait_cycles(60);
    end
    for (int i = 0; i < 16; i++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        domain = domain_of(slice, 16 + i % 4);
        send_whole(slice / 4, domain, 32 + (i % 16));
      end
    end
    wait_cycles(300);

    for (int slice = 0; slice < SLICES; slice++) begin
      passed_over[lane][slice] = 0;
      passed_over_max[lane][slice] = 0;
      passed_over_cycle[lane][slice] = 0;
    end
    held_slices.delete();
    fairness_lane = lane;
    fairness_window = 1;
    cmpl_ready_percent[lane] = 100;
    wait_cycles(120);
    fairness_window = 0;
    cmpl_ready_percent[other_lane] = 100;
    while (held_slices.size() < 3 && expected_total != 0) wait_cycles(1);
    wait_lanes_empty($sformatf("merge fairness on lane %0d", lane));
    wait_records($sformatf("merge fairness on lane %0d", lane));

    // Slices whose records the held lane kept are blocked from the ready lane by the cross-lane rule
    worst = 0;
    worst_slice = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice inside {held_slices}) continue;
      if (passed_over_max[lane][slice] > worst) begin
        worst = passed_over_max[lane][slice];
        worst_slice = slice;
      end
    end
    $display("merge fairness: lane %0d passed over a waiting slice at most %0d times (slice %0d), lane %0d held %p",
             lane, worst, worst_slice, other_lane, held_slices);
    if (worst > FAIR_GAP) begin
      fail($sformatf("lane %0d passed over slice %0d %0d times in a row, up to cycle %0d, while it had records due",
                     lane, worst_slice, worst, passed_over_cycle[lane][worst_slice]));
    end
  endtask

  // Packets of one domain back to back on each lane while the release lanes are held half the time. The
  // records leave slower than they form only by a quarter, so no descriptor may wait for ready.
  task automatic back_to_back_under_backpressure();
    int domain[2];
    int seq;
    longint start;

    domain[0] = domain_of(1, 30);
    domain[1] = domain_of(6, 30);
    cmpl_ready_percent[0] = 50;
    cmpl_ready_percent[1] = 50;
    for (int message = 0; message < 100; message++) begin
      for (int lane = 0; lane < 2; lane++) begin
        seq = sender_seq[domain[lane]];
        for (int p = 0; p < 4; p++) begin
          send(lane, make_descriptor(domain[lane], 64 + message % 16, seq, 100 * p, 100, p == 3, 1,
                                     'h1E0000 + message), 0, int'(DROP_NONE), p == 3 ? 1 : 0);
        end
        sender_seq[domain[lane]] = (seq + 1) % 65536;
      end
    end

    // Count from the first transfer, so that a wake-up after a sleep is not counted
    start = desc_transfers;
    while (desc_transfers < start + 2) wait_cycles(1);
    lane_waits[0] = 0;
    lane_waits[1] = 0;
    count_lane_waits = 1;
    wait_lanes_empty("back to back under back-pressure");
    count_lane_waits = 0;
    if (lane_waits[0] != 0 || lane_waits[1] != 0) begin
      fail($sformatf("back to back under back-pressure: descriptors waited %0d cycles on lane 0 and %0d on lane 1",
                     lane_waits[0], lane_waits[1]));
    end
    drain("back to back under back-pressure");
  endtask

  task automatic test_backpressure();
    choose_active_domains(4);

    // Two domains start near the wrap of the sequence numbers
    domain_init(active_domains[1], 16'hFFF8, STATUS_DONE, "start near the wrap");
    sender_seq[active_domains[1]] = 16'hFFF8;
    domain_init(active_domains[6], 16'hFFFC, STATUS_DONE, "start near the wrap");
    sender_seq[active_domains[6]] = 16'hFFFC;

    random_rounds(4, 8, "random round");
    release_bursts();
    fill_slices();
    merge_fairness(0);
    merge_fairness(1);
    back_to_back_under_backpressure();

    // One descriptor, then idle
    latency_checks = 1;
    send_whole(0, domain_of(2, 0), slot_base(domain_of(2, 0)) + slot_pointer[domain_of(2, 0)]);
    wait_cycles(SLEEP_CYCLES);
    latency_checks = 0;
    if (expected_total != 0) fail("one descriptor then idle: its record is still missing");
    drain("one descriptor then idle");
  endtask

  // Resets
  task automatic random_traffic(int messages, int max_packets, int gap_percent = 20);
    int domain;
    int total;
    int packets;
    int offset;
    int length;
    int slot;
    int cookie;

    for (int i = 0; i < messages; i++) begin
      domain = active_domains[random_range(0, active_domains.size() - 1)];
      total = random_range(1, 4000);
      packets = random_range(1, max_packets);
      if (packets > total) packets = total;
      slot = slot_base(domain) + slot_pointer[domain];
      slot_pointer[domain] = (slot_pointer[domain] + 1) % 32;
      cookie = int'(random_word());
      offset = 0;
      for (int p = 0; p < packets; p++) begin
        if (p == packets - 1) length = total - offset;
        else length = random_range(1, total - offset - (packets - 1 - p));
        send(lane_of(domain), make_descriptor(domain, slot, sender_seq[domain], offset, length, p == packets - 1,
                                              chance(50), cookie), chance(gap_percent) ? random_range(1, 4) : 0);
        offset += length;
      end
      sender_seq[domain] = (sender_seq[domain] + 1) % 65536;
    end
  endtask

  // A descriptor and a register access raised in the first cycle after a reset ends
  // The descriptor uses a domain and slot that no other traffic of the run touches
  task automatic first_cycle_access(bit [11:0] address, string label);
    send_whole(0, domain_of(3, 4), 100, 0, 1);
    check_register(address, label);
  endtask

  // Dirty table words in every slice, including local domain 63 and slot 127
  task automatic dirty_tables();
    int domain;

    for (int slice = 0; slice < SLICES; slice++) begin
      domain = domain_of(slice, 63);
      send(slice / 4, make_descriptor(domain, 127, 0, 0, 10, 0, 1, 'h3F0000), 0, int'(DROP_NONE), 0);
      send(slice / 4, make_descriptor(domain, 126, 2, 0, 10, 1, 1, 'h3F0002), 0, int'(DROP_NONE), 0);
      send(slice / 4, make_descriptor(domain, 125, 64, 0, 10, 1, 1, 'h3F0040), 0, int'(DROP_OUT_OF_WINDOW), 0);
      domain = domain_of(slice, 2);
      send(slice / 4, make_descriptor(domain, 64, 0, 0, 10, 0, 1, 'h020000), 0, int'(DROP_NONE), 0);
      send(slice / 4, make_descriptor(domain, 65, 5, 0, 10, 1, 0, 'h020005), 0, int'(DROP_NONE), 0);
    end
    settle("dirty tables");
  endtask

  // After the clear every slice reads back free contexts and cleared domains
  task automatic check_cleared_tables(string label);
    for (int slice = 0; slice < SLICES; slice++) begin
      domain_read(domain_of(slice, 63), {label, ", local domain 63"});
      slot_read(slice, 127, {label, ", slot 127"});
    end
    domain_read(domain_of(2, 2), {label, ", local domain 2"});
    slot_read(2, 64, {label, ", slot 64"});
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit completed;
    int held_resets;

    choose_active_domains(2);

    // Core reset alone, idle, with dirty tables
    dirty_tables();
    reg_write(slice_address(2, 8'h01), 32'h0000_1234);
    core_reset_pulse(period_ns * 0.3, CORE_RESET_CYCLES, 0);
    first_cycle_access(slice_address(2, 8'h01), "CMD_ARG in the first cycle after the core reset");
    wait_clear("core reset alone");
    settle("core reset alone");
    check_cleared_tables("tables after the core reset");
    check_counters("core reset alone");

    // Core reset in mid-traffic, records held back
    random_traffic(120, 4);
    cmpl_ready_percent[0] = 50;
    cmpl_ready_percent[1] = 30;
    wait_cycles(random_range(60, 160));
    core_reset_pulse(period_ns * 0.71, CORE_RESET_CYCLES + random_range(0, 8), 0);
    cmpl_ready_percent[0] = 100;
    cmpl_ready_percent[1] = 100;
    first_cycle_access(12'h001, "STATUS in the first cycle after the core reset");
    wait_clear("core reset in traffic");
    settle("core reset in traffic");
    check_counters("core reset in traffic");
    repair_domains("repair after the core reset");
    random_traffic(60, 3);
    settle("traffic after the core reset");

    // Register reset alone in mid-traffic, during an access
    random_traffic(150, 4);
    cmpl_ready_percent[0] = 60;
    fork
      reg_access(0, 12'h000, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD_NS * 3.4);
        assert_reg_reset();
        release_reg_reset_after(REG_RESET_CYCLES);
      end
    join
    check_register(12'h002, "WINDOW in the first cycle after the register reset");
    check_register(12'h000, "ID after the register reset");
    settle("register reset in traffic");
    check_counters("register reset in traffic");

    // Core reset at several phases with both descriptor lanes held valid
    held_resets = 0;
    for (int phase = 0; phase < 8; phase++) begin
      random_traffic(100, 2, 0);
      cmpl_ready_percent[0] = 20;
      cmpl_ready_percent[1] = 20;
      wait_cycles(20 + phase);
      core_reset_pulse(period_ns * (0.15 + 0.1 * real'(phase)), CORE_RESET_CYCLES, 0);
      if (valid_at_reset[0] && valid_at_reset[1]) held_resets++;
      cmpl_ready_percent[0] = 100;
      cmpl_ready_percent[1] = 100;
      wait_clear("core reset at a phase");
      settle("core reset at a phase");
      repair_domains("repair after a core reset at a phase");
    end
    check_counters("core resets at phases");
    $display("both descriptor lanes valid at %0d of 8 core resets at phases", held_resets);
    if (held_resets < 6) fail("bench: the lanes were not held valid at the core resets at phases");

    // Both resets together at their minimum lengths, in traffic and during an access
    random_traffic(60, 3);
    wait_cycles(40);
    fork
      reg_access(1, slice_address(6, 8'h01), 32'h0000_0777, value, completed);
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD_NS * 1.7);
        fork
          core_reset_pulse(period_ns * 0.4, CORE_RESET_CYCLES, 0);
          begin
            assert_reg_reset();
            release_reg_reset_after(REG_RESET_CYCLES);
          end
        join
      end
    join
    reg_read(slice_address(6, 8'h01), value);
    if (value[15:0] != 16'h0777 && value[15:0] != 16'h0000) begin
      fail($sformatf("CMD_ARG reads 0x%04h after a write cut off by both resets", value[15:0]));
    end
    model.slices[6].cmd_arg = value;
    wait_clear("both resets");
    first_cycle_access(12'h001, "STATUS in the first cycle after both resets");
    settle("both resets");
    check_counters("both resets");
    repair_domains("repair after both resets");

    // Finding R6: register reset while the access waits for the core, then a read in the first cycle after
    fork
      begin
        @(posedge core_clk);
        #(period_ns * 0.2);
        assert_core_reset(0);
        repeat (CORE_RESET_CYCLES + 100) @(posedge core_clk);
        #(drive_ns);
        release_core_reset();
      end
      begin
        #(REG_PERIOD_NS * 0.5);
        fork
          reg_access(0, slice_address(3, 8'h08), 0, value, completed);
          begin
            wait (reg_req === 1'b1);
            #(REG_PERIOD_NS * 2.3);
            assert_reg_reset();
            release_reg_reset_after(REG_RESET_CYCLES);
          end
        join
        check_register(12'h002, "WINDOW in the first cycle after a register reset, the core in reset");
      end
    join
    wait_clear("register reset while the core clears");

    // A command held through the core reset runs on the cleared tables, after the clear
    dirty_tables();
    fork
      core_reset_pulse(period_ns * 0.45, CORE_RESET_CYCLES, 0);
      begin
        #(REG_PERIOD_NS * 0.3);
        run_command(2, OP_SLOT_READ, 0, 127, STATUS_DONE, 1, "SLOT_READ of a dirty slot held through the core reset");
      end
    join
    wait_clear("command through the core reset");

    // A write held through the core reset is performed after the clear
    fork
      core_reset_pulse(period_ns * 0.6, CORE_RESET_CYCLES + 30, 0);
      begin
        #(REG_PERIOD_NS * 0.3);
        reg_write(slice_address(4, 8'h01), 32'h0000_0042);
      end
    join
    wait_clear("write through the core reset");
    check_register(slice_address(4, 8'h01), "CMD_ARG written during the core reset");
    run_command(4, OP_DOMAIN_INIT, 0, 0, STATUS_DONE, 0, "DOMAIN_INIT after the core reset");
    sender_seq[4] = 16'h0042;
    send_whole(0, 4, 3, 0, 1);
    settle("write through the core reset");
  endtask

  // Each reset swept across a register access between the clocks
  task automatic crossing_step(int mode, int step);
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit completed;
    bit write;
    int slice;
    real offset_ns;
    real reset_time;
    bit [11:0] arg_address;

    write = step % 2;
    slice = step % SLICES;
    arg_address = slice_address(slice, 8'h01);
    offset_ns = real'(step) * REG_PERIOD_NS + real'((step * 37) % 100) / 10.0;
    old_value = 32'h1000 + 32'(mode * 32 + step);
    new_value = 32'h2000 + 32'(mode * 32 + step);
    reg_write(arg_address, old_value);
    reset_time = 0.0;

    fork
      begin
        if (write) reg_access(1, arg_address, new_value, value, completed);
        else reg_access(0, mode == 0 ? 12'h000 : arg_address, 0, value, completed);
      end
      begin
        wait (reg_req === 1'b1);
        #(offset_ns);
        reset_time = $realtime;
        case (mode)
          0: begin
            assert_reg_reset();
            release_reg_reset_after(REG_RESET_CYCLES);
          end
          1: begin
            @(posedge core_clk);
            #(period_ns * 0.37);
            assert_core_reset(0);
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            #(drive_ns);
            release_core_reset();
          end
          default: begin
            fork
              begin
                @(posedge core_clk);
                #(period_ns * 0.37);
                assert_core_reset(0);
                repeat (CORE_RESET_CYCLES) @(posedge core_clk);
                #(drive_ns);
                release_core_reset();
              end
              begin
                assert_reg_reset();
                release_reg_reset_after(REG_RESET_CYCLES);
              end
            join
          end
        endcase
      end
    join

    // Outcome of the access that the reset met
    if (mode == 1 && completed && !write) begin
      if (reg_ack_time < reset_time && value != old_value) begin
        fail($sformatf("crossing, core reset at step %0d: CMD_ARG read 0x%08h before the reset, not 0x%08h", step,
                       value, old_value));
      end
      if (reg_ack_time >= reset_time && value != old_value && value != 0) begin
        fail($sformatf("crossing, core reset at step %0d: CMD_ARG read 0x%08h across the reset", step, value));
      end
    end
    if (mode == 0 && completed && !write && value != ID_VALUE) begin
      fail($sformatf("crossing, register reset at step %0d: ID read 0x%08h", step, value));
    end

    // Probe in the first register cycle after the reset
    if (mode == 0 && !write) begin
      check_register(12'h002, $sformatf("crossing, WINDOW after the register reset at step %0d", step));
    end else begin
      reg_read(arg_address, value);
      if (mode == 0 && value[15:0] != old_value[15:0] && value[15:0] != new_value[15:0]) begin
        fail($sformatf("crossing, register reset at step %0d: CMD_ARG 0x%04h after a cut-off write", step,
                       value[15:0]));
      end
      if (mode != 0 && !write && value[15:0] != 0) begin
        fail($sformatf("crossing, reset mode %0d at step %0d: CMD_ARG 0x%04h after the clear", mode, step,
                       value[15:0]));
      end
      if (mode == 1 && write && reg_ack_time < reset_time && completed && value[15:0] != 0) begin
        fail($sformatf("crossing, core reset at step %0d: CMD_ARG 0x%04h, written before the reset", step,
                       value[15:0]));
      end
      if (mode != 0 && write && value[15:0] != new_value[15:0] && value[15:0] != 0) begin
        fail($sformatf("crossing, reset mode %0d at step %0d: CMD_ARG 0x%04h after a cut-off write", mode, step,
                       value[15:0]));
      end
      model.slices[slice].cmd_arg = value;
    end
    check_register(12'h000, $sformatf("crossing, ID after reset mode %0d at step %0d", mode, step));
    wait_clear("crossing");
  endtask

  task automatic test_crossing();
    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < 12; step++) crossing_step(mode, step);
    end
    choose_active_domains(2);
    random_traffic(40, 3);
    settle("after the crossing sweep");
  endtask

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    bit [31:0] value;

    test_name = "ordering";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random_word());

    model = new();
    failures = 0;
    cycle = 0;
    checks_armed = 0;
    reg_checks_armed = 0;
    idle_since = 0;
    idle_checked = 0;
    sleep_cycles_max = 0;
    expected_total = 0;
    foreach (expected_per_slice[slice]) expected_per_slice[slice] = 0;
    fairness_window = 0;
    fairness_lane = 0;
    count_lane_waits = 0;
    desc_transfers = 0;
    steps_issued = 0;
    steps_done = 0;
    latency_max_offer = 0;
    latency_max_accept = 0;
    latency_samples = 0;
    sleeps_seen = 0;
    awake_seen = 0;
    clear_pending = 0;
    release_cycle = 0;
    clear_cycles_last = 0;
    core_reset_since_edge = 0;
    core_resets = 0;
    core_reset_time = 0.0;
    reg_aborts = 0;
    reg_accesses = 0;
    reg_request_in_core_reset = 0;
    reg_reset_recent = 0;
    reg_ack_sampled = 0;
    reg_ack_previous = 0;
    reg_req_previous = 0;
    foreach (sender_seq[domain]) begin
      sender_seq[domain] = 0;
      slot_pointer[domain] = 0;
    end
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    latency_checks = 0;
    for (int lane = 0; lane < 2; lane++) begin
      desc_valid[lane] = 0;
      desc_data[lane] = '0;
      cmpl_ready[lane] = 1;
      cmpl_ready_percent[lane] = 100;
      lane_holding[lane] = 0;
      ready_seen[lane] = 0;
      valid_at_reset[lane] = 0;
      previous_presented[lane] = 0;
      previous_taken[lane] = 0;
    end
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    // Both resets from time 0 at their minimum lengths. The netlists start from any state and the resets have
    // no falling edge here, so we judge the ports only from the second edge of each clock on.
    fork
      begin
        repeat (2) @(posedge core_clk);
        #(drive_ns);
        checks_armed = 1;
        core_resets++;
        core_reset_time = $realtime;
        repeat (CORE_RESET_CYCLES - 2) @(posedge core_clk);
        #(drive_ns);
        release_core_reset();
      end
      begin
        repeat (2) @(posedge reg_clk);
        #1.0;
        reg_checks_armed = 1;
        release_reg_reset_after(REG_RESET_CYCLES - 2);
      end
    join
    wait_clear("power-on reset");
    $display("descriptor ready %0d cycles after the power-on reset", clear_cycles_last);

    reg_read(12'h002, value);
    if (value < 32 || value > 64) fail($sformatf("WINDOW reads %0d, outside 32 to 64", value));
    else model.window = int'(value);
    check_register(12'h000, "ID");
    check_register(12'h001, "STATUS after the clear");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "crossing": test_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    check_counters("end of run");
    check_model("end of run");
    $display("core cycles %0d, descriptors %0d, register accesses %0d, core resets %0d", cycle, desc_transfers,
             reg_accesses, core_resets);
    $display("descriptor lanes dropped ready at most %0d cycles after the last activity", sleep_cycles_max);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
