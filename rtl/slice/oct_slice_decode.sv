// P0: issue, decode and table read addresses.
// A pending command wins the issue slot over the queue head, and nothing issues until the output queue has room
// for a record from every operation in flight. P0 drives the read addresses of all three tables, works out the
// parts of P1 that depend on the descriptor alone, and compares its addresses against the operation in P1, whose
// write lands on the same edge as this read.
module oct_slice_decode (
  input  logic         clk,
  input  logic         reset,
  input  logic         issue_enable,
  input  logic         queue_valid,
  input  logic [103:0] queue_data,
  output logic         queue_pop,
  input  logic         command_request,
  input  logic [1:0]   command_opcode,
  input  logic [5:0]   command_domain,
  input  logic [6:0]   command_slot,
  input  logic [15:0]  command_argument,
  output logic         command_take,
  output logic         p0_valid,
  output logic         read_enable,
  output logic [6:0]   context_read_address,
  output logic [5:0]   domain_read_address,
  output logic         p1_valid,
  output logic         op_packet,
  output logic         op_init,
  output logic         op_domain_read,
  output logic         op_slot_read,
  output logic         op_flush,
  output logic         op_malformed,
  output logic [5:0]   op_domain,
  output logic [6:0]   op_slot,
  output logic [15:0]  op_seq,
  output logic [31:0]  op_offset,
  output logic [15:0]  op_length,
  output logic         op_last,
  output logic         op_required,
  output logic [23:0]  op_cookie,
  output logic [31:0]  op_packet_end,
  output logic         op_open_done,
  output logic         op_context_hit,
  output logic         op_domain_hit
);

  localparam logic [1:0] DOMAIN_INIT = 2'd0;
  localparam logic [1:0] DOMAIN_READ = 2'd1;
  localparam logic [1:0] SLOT_READ = 2'd2;
  localparam logic [1:0] SLOT_FLUSH = 2'd3;

  // Issue
  logic issue;

  assign command_take = issue_enable && command_request;
  assign queue_pop = issue_enable && !command_request && queue_valid;
  assign issue = command_take || queue_pop;

  // P0 register
  logic        p0_packet;
  logic [1:0]  p0_opcode;
  logic        p0_malformed;
  logic [5:0]  p0_domain;
  logic [6:0]  p0_slot;
  logic [15:0] p0_seq;
  logic [31:0] p0_offset;
  logic [15:0] p0_length;
  logic        p0_last;
  logic        p0_required;
  logic [23:0] p0_cookie;

  always_ff @(posedge clk) begin
    if (reset) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= issue;
    end
  end

  // A command runs with length 0 and without last, which leaves the byte count and end of a flushed context as
  // they were. DOMAIN_INIT carries its start sequence in the seq field.
  always_ff @(posedge clk) begin
    p0_packet <= !command_take;
    p0_opcode <= command_opcode;
    p0_malformed <= queue_data[103];
    p0_offset <= queue_data[60:29];
    p0_required <= queue_data[78];
    p0_cookie <= queue_data[102:79];
    if (command_take) begin
      p0_domain <= command_domain;
      p0_slot <= command_slot;
      p0_seq <= command_argument;
      p0_length <= 16'd0;
      p0_last <= 1'b0;
    end else begin
      p0_domain <= queue_data[5:0];
      p0_slot <= queue_data[12:6];
      p0_seq <= queue_data[28:13];
      p0_length <= queue_data[76:61];
      p0_last <= queue_data[77];
    end
  end

  // Table reads
  assign read_enable = p0_valid;
  assign context_read_address = p0_slot;
  assign domain_read_address = p0_domain;

  // P1 register
  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      op_packet <= 1'b0;
      op_init <= 1'b0;
      op_domain_read <= 1'b0;
      op_slot_read <= 1'b0;
      op_flush <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      op_packet <= p0_valid && p0_packet;
      op_init <= p0_valid && !p0_packet && (p0_opcode == DOMAIN_INIT);
      op_domain_read <= p0_valid && !p0_packet && (p0_opcode == DOMAIN_READ);
      op_slot_read <= p0_valid && !p0_packet && (p0_opcode == SLOT_READ);
      op_flush <= p0_valid && !p0_packet && (p0_opcode == SLOT_FLUSH);
    end
  end

  always_ff @(posedge clk) begin
    op_malformed <= p0_malformed;
    op_domain <= p0_domain;
    op_slot <= p0_slot;
    op_seq <= p0_seq;
    op_offset <= p0_offset;
    op_length <= p0_length;
    op_last <= p0_last;
    op_required <= p0_required;
    op_cookie <= p0_cookie;
    op_packet_end <= p0_offset + {16'd0, p0_length};
    op_open_done <= p0_last && (p0_offset == 32'd0);
    op_context_hit <= p0_slot == op_slot;
    op_domain_hit <= p0_domain == op_domain;
  end

endmodule
