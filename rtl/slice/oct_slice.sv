// Tracker slice: 64 ordering domains and 128 message contexts.
// Descriptors pass an input queue into a three-stage pipeline that reads every table at the end of P0 and writes
// it back at the end of P1, and release records leave through a credited output queue. Register commands enter
// the same pipeline as maintenance operations, so they are ordered against traffic like one more descriptor.
module oct_slice #(
  parameter int WINDOW = oct_pkg::WINDOW
) (
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         busy,
  input  logic         in_valid,
  input  logic [124:0] in_desc,
  output logic         in_credit,
  output logic         out_valid,
  output logic [92:0]  out_rec,
  input  logic         out_credit,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  // Input pin registers
  logic         reset_n_pin;
  logic         reset;
  logic         in_valid_pin;
  logic [124:0] in_desc_pin;
  logic         out_credit_pin;
  logic         cfg_req_pin;
  logic         cfg_we_pin;
  logic [7:0]   cfg_addr_pin;
  logic [31:0]  cfg_wdata_pin;
  logic         cfg_capture;

  always_ff @(posedge core_clk) begin
    reset_n_pin <= rst_n;
  end

  assign reset = !reset_n_pin;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      in_valid_pin <= 1'b0;
      out_credit_pin <= 1'b0;
      cfg_req_pin <= 1'b0;
    end else begin
      in_valid_pin <= in_valid;
      out_credit_pin <= out_credit;
      cfg_req_pin <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    in_desc_pin <= in_desc;
  end

  // The request fields arrive with the one-cycle request only, so the pin registers hold them while the access
  // is open instead of keeping a second copy.
  always_ff @(posedge core_clk) begin
    if (cfg_capture) begin
      cfg_we_pin <= cfg_we;
      cfg_addr_pin <= cfg_addr;
      cfg_wdata_pin <= cfg_wdata;
    end
  end

  // Malformed check ahead of the queue
  logic         malformed;
  logic [103:0] queue_push_data;

  assign malformed = (|in_desc_pin[124:103]) || (in_desc_pin[76:61] == 16'd0);
  assign queue_push_data = {malformed, in_desc_pin[102:0]};

  // Table clear
  logic       clearing;
  logic       clear_done;
  logic [6:0] clear_address;

  oct_slice_clear u_clear (
    .clk        (core_clk),
    .reset      (reset),
    .clearing   (clearing),
    .clear_done (clear_done),
    .address    (clear_address)
  );

  // Input queue
  logic         queue_valid;
  logic [103:0] queue_data;
  logic         queue_pop;
  logic         queue_occupied;
  logic         credits_pending;
  logic         in_credit_next;

  oct_slice_in_queue u_in_queue (
    .clk             (core_clk),
    .reset           (reset),
    .push_valid      (in_valid_pin),
    .push_data       (queue_push_data),
    .head_valid      (queue_valid),
    .head_data       (queue_data),
    .pop             (queue_pop),
    .clear_done      (clear_done),
    .credit          (in_credit_next),
    .occupied        (queue_occupied),
    .credits_pending (credits_pending)
  );

  // Output space for every operation in flight
  logic       p0_valid;
  logic       p1_valid;
  logic       p2_valid;
  logic [3:0] out_queue_count;
  logic [3:0] reserved_records;
  logic       issue_enable;

  // The enable is registered, so it allows for one more issue in the cycle that it is computed in.
  assign reserved_records = out_queue_count + {3'd0, p0_valid} + {3'd0, p1_valid} + {3'd0, p2_valid};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      issue_enable <= 1'b0;
    end else begin
      issue_enable <= clear_done && (reserved_records < 4'd7);
    end
  end

  // P0 decode and issue
  logic        command_request;
  logic [1:0]  command_opcode;
  logic [5:0]  command_domain;
  logic [6:0]  command_slot;
  logic [15:0] command_argument;
  logic        command_take;
  logic        read_enable;
  logic [6:0]  context_read_address;
  logic [5:0]  domain_read_address;
  logic        op_packet;
  logic        op_init;
  logic        op_domain_read;
  logic        op_slot_read;
  logic        op_flush;
  logic        op_malformed;
  logic [5:0]  op_domain;
  logic [6:0]  op_slot;
  logic [15:0] op_seq;
  logic [31:0] op_offset;
  logic [15:0] op_length;
  logic        op_last;
  logic        op_required;
  logic [23:0] op_cookie;
  logic [31:0] op_packet_end;
  logic        op_open_done;
  logic        op_context_hit;
  logic        op_domain_hit;

  oct_slice_decode u_decode (
    .clk                  (core_clk),
    .reset                (reset),
    .issue_enable         (issue_enable),
    .queue_valid          (queue_valid),
    .queue_data           (queue_data),
    .queue_pop            (queue_pop),
    .command_request      (command_request),
    .command_opcode       (command_opcode),
    .command_domain       (command_domain),
    .command_slot         (command_slot),
    .command_argument     (command_argument),
    .command_take         (command_take),
    .p0_valid             (p0_valid),
    .read_enable          (read_enable),
    .context_read_address (context_read_address),
    .domain_read_address  (domain_read_address),
    .p1_valid             (p1_valid),
    .op_packet            (op_packet),
    .op_init              (op_init),
    .op_domain_read       (op_domain_read),
    .op_slot_read         (op_slot_read),
    .op_flush             (op_flush),
    .op_malformed         (op_malformed),
    .op_domain            (op_domain),
    .op_slot              (op_slot),
    .op_seq               (op_seq),
    .op_offset            (op_offset),
    .op_length            (op_length),
    .op_last              (op_last),
    .op_required          (op_required),
    .op_cookie            (op_cookie),
    .op_packet_end        (op_packet_end),
    .op_open_done         (op_open_done),
    .op_context_hit       (op_context_hit),
    .op_domain_hit        (op_domain_hit)
  );

  // Tables
  logic [63:0] context_lo_read;
  logic [63:0] context_hi_read;
  logic [63:0] score_read;
  logic [63:0] done_read;
  logic        context_write;
  logic        score_write;
  logic        done_write;
  logic [63:0] context_lo_next;
  logic [63:0] context_hi_next;
  logic [63:0] score_next;
  logic [63:0] done_next;
  logic        context_write_enable;
  logic [6:0]  context_write_address;
  logic [5:0]  domain_write_address;

  // The clear writes zero words through the pipeline's write ports, one address a cycle, and stops writing the
  // domain tables after address 63.
  assign context_write_enable = clearing || context_write;
  assign context_write_address = clearing ? clear_address : op_slot;
  assign domain_write_address = clearing ? clear_address[5:0] : op_domain;

  oct_sram_1r1w #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_ctx_lo (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (context_read_address),
    .read_data     (context_lo_read),
    .write_enable  (context_write_enable),
    .write_address (context_write_address),
    .write_data    (context_lo_next)
  );

  oct_sram_1r1w #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_ctx_hi (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (context_read_address),
    .read_data     (context_hi_read),
    .write_enable  (context_write_enable),
    .write_address (context_write_address),
    .write_data    (context_hi_next)
  );

  oct_sram_1r1w #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_score (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (domain_read_address),
    .read_data     (score_read),
    .write_enable  ((clearing && !clear_address[6]) || score_write),
    .write_address (domain_write_address),
    .write_data    (score_next)
  );

  oct_sram_1r1w #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_done (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (domain_read_address),
    .read_data     (done_read),
    .write_enable  ((clearing && !clear_address[6]) || done_write),
    .write_address (domain_write_address),
    .write_data    (done_next)
  );

  // P1 update
  logic                  record_valid;
  logic [5:0]            record_domain;
  logic [15:0]           record_first_seq;
  logic [COUNT_BITS-1:0] record_count;
  logic [6:0]            record_slot;
  logic [31:0]           record_bytes;
  logic [23:0]           record_cookie;
  logic                  record_error;
  logic                  drop_malformed;
  logic                  drop_tag_mismatch;
  logic                  drop_out_of_window;
  logic                  drop_duplicate;
  logic                  drop_overrun;
  logic                  command_complete;
  logic [1:0]            command_status;
  logic [31:0]           result0;
  logic [31:0]           result1;
  logic [31:0]           result2;
  logic [23:0]           result3;

  oct_slice_update #(
    .WINDOW (WINDOW)
  ) u_update (
    .clk                (core_clk),
    .reset              (reset),
    .clearing           (clearing),
    .op_packet          (op_packet),
    .op_init            (op_init),
    .op_domain_read     (op_domain_read),
    .op_slot_read       (op_slot_read),
    .op_flush           (op_flush),
    .op_malformed       (op_malformed),
    .op_domain          (op_domain),
    .op_slot            (op_slot),
    .op_seq             (op_seq),
    .op_offset          (op_offset),
    .op_length          (op_length),
    .op_last            (op_last),
    .op_required        (op_required),
    .op_cookie          (op_cookie),
    .op_packet_end      (op_packet_end),
    .op_open_done       (op_open_done),
    .op_context_hit     (op_context_hit),
    .op_domain_hit      (op_domain_hit),
    .context_lo_read    (context_lo_read),
    .context_hi_read    (context_hi_read),
    .score_read         (score_read),
    .done_read          (done_read),
    .context_write      (context_write),
    .score_write        (score_write),
    .done_write         (done_write),
    .context_lo_next    (context_lo_next),
    .context_hi_next    (context_hi_next),
    .score_next         (score_next),
    .done_next          (done_next),
    .record_valid       (record_valid),
    .record_domain      (record_domain),
    .record_first_seq   (record_first_seq),
    .record_count       (record_count),
    .record_slot        (record_slot),
    .record_bytes       (record_bytes),
    .record_cookie      (record_cookie),
    .record_error       (record_error),
    .drop_malformed     (drop_malformed),
    .drop_tag_mismatch  (drop_tag_mismatch),
    .drop_out_of_window (drop_out_of_window),
    .drop_duplicate     (drop_duplicate),
    .drop_overrun       (drop_overrun),
    .command_complete   (command_complete),
    .command_status     (command_status),
    .result0            (result0),
    .result1            (result1),
    .result2            (result2),
    .result3            (result3)
  );

  // P2 record
  logic        push_valid;
  logic [92:0] push_record;
  logic        count_accepted;
  logic        count_released;
  logic        count_malformed;
  logic        count_tag_mismatch;
  logic        count_out_of_window;
  logic        count_duplicate;
  logic        count_overrun;

  oct_slice_record #(
    .WINDOW (WINDOW)
  ) u_record (
    .clk                 (core_clk),
    .reset               (reset),
    .op_packet           (op_packet),
    .record_valid        (record_valid),
    .record_domain       (record_domain),
    .record_first_seq    (record_first_seq),
    .record_count        (record_count),
    .record_slot         (record_slot),
    .record_bytes        (record_bytes),
    .record_cookie       (record_cookie),
    .record_error        (record_error),
    .drop_malformed      (drop_malformed),
    .drop_tag_mismatch   (drop_tag_mismatch),
    .drop_out_of_window  (drop_out_of_window),
    .drop_duplicate      (drop_duplicate),
    .drop_overrun        (drop_overrun),
    .stage_valid         (p2_valid),
    .push_valid          (push_valid),
    .push_record         (push_record),
    .count_accepted      (count_accepted),
    .count_released      (count_released),
    .count_malformed     (count_malformed),
    .count_tag_mismatch  (count_tag_mismatch),
    .count_out_of_window (count_out_of_window),
    .count_duplicate     (count_duplicate),
    .count_overrun       (count_overrun)
  );

  // Output queue
  logic        out_pop;
  logic [92:0] out_head;
  logic        credits_full;

  oct_slice_out_queue u_out_queue (
    .clk          (core_clk),
    .reset        (reset),
    .push_valid   (push_valid),
    .push_data    (push_record),
    .pop          (out_pop),
    .head_data    (out_head),
    .credit       (out_credit_pin),
    .count        (out_queue_count),
    .credits_full (credits_full)
  );

  // Counters
  logic [31:0] accepted_count;
  logic [31:0] released_count;
  logic [31:0] malformed_count;
  logic [31:0] tag_mismatch_count;
  logic [31:0] out_of_window_count;
  logic [31:0] duplicate_count;
  logic [31:0] overrun_count;

  oct_slice_counters u_counters (
    .clk                 (core_clk),
    .reset               (reset),
    .count_accepted      (count_accepted),
    .count_released      (count_released),
    .count_malformed     (count_malformed),
    .count_tag_mismatch  (count_tag_mismatch),
    .count_out_of_window (count_out_of_window),
    .count_duplicate     (count_duplicate),
    .count_overrun       (count_overrun),
    .accepted            (accepted_count),
    .released            (released_count),
    .malformed           (malformed_count),
    .tag_mismatch        (tag_mismatch_count),
    .out_of_window       (out_of_window_count),
    .duplicate           (duplicate_count),
    .overrun             (overrun_count)
  );

  // Busy terms
  logic traffic_busy;
  logic config_open;
  logic busy_next;

  assign traffic_busy = clearing || credits_pending || in_valid_pin || queue_occupied || p0_valid || p1_valid ||
                        p2_valid || (out_queue_count != 4'd0) || !credits_full || out_credit_pin || in_credit ||
                        out_valid;
  assign busy_next = traffic_busy || config_open || cfg_req_pin || cfg_ack;

  // Configuration registers and commands
  logic        cfg_ack_next;
  logic [31:0] cfg_rdata_next;

  oct_slice_config u_config (
    .clk                 (core_clk),
    .reset               (reset),
    .request             (cfg_req_pin),
    .write               (cfg_we_pin),
    .address             (cfg_addr_pin),
    .write_data          (cfg_wdata_pin),
    .capture             (cfg_capture),
    .open                (config_open),
    .acknowledge         (cfg_ack_next),
    .read_data           (cfg_rdata_next),
    .clear_done          (clear_done),
    .traffic_busy        (traffic_busy),
    .command_request     (command_request),
    .command_opcode      (command_opcode),
    .command_domain      (command_domain),
    .command_slot        (command_slot),
    .command_argument    (command_argument),
    .command_take        (command_take),
    .command_complete    (command_complete),
    .command_status      (command_status),
    .result0             (result0),
    .result1             (result1),
    .result2             (result2),
    .result3             (result3),
    .accepted_count      (accepted_count),
    .released_count      (released_count),
    .malformed_count     (malformed_count),
    .tag_mismatch_count  (tag_mismatch_count),
    .out_of_window_count (out_of_window_count),
    .duplicate_count     (duplicate_count),
    .overrun_count       (overrun_count)
  );

  // Output pin registers
  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy <= 1'b1;
      in_credit <= 1'b0;
      out_valid <= 1'b0;
      out_rec <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      busy <= busy_next;
      in_credit <= in_credit_next;
      out_valid <= out_pop;
      if (out_pop) begin
        out_rec <= out_head;
      end
      cfg_ack <= cfg_ack_next;
      if (cfg_ack_next) begin
        cfg_rdata <= cfg_rdata_next;
      end
    end
  end

  // Scan chains are inserted in the layout, so the ports only stand here.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 4'd0;

endmodule
