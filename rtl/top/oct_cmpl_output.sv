// Release lane output queue
module oct_cmpl_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [95:0] push_record,
  output logic        head_valid,
  output logic [2:0]  head_slice,
  output logic [1:0]  backlog,
  output logic [95:0] cmpl_data,
  input  logic        cmpl_ready,
  output logic        transfer
);

  // The head register drives the port and two entries queue behind it. The
  // merge grants a cycle ahead of the move without seeing the host ready, so
  // the lane holds three records. Host ready reaches only the head and the
  // queue pointers, since the queue entries are written on every push.
  logic [95:0] head_record;
  logic [95:0] queue [2];
  logic        write_pointer;
  logic        read_pointer;
  logic        head_load;
  logic        queued;
  logic        bypass;
  logic        queue_push;
  logic        queue_pop;

  assign transfer = head_valid & cmpl_ready;
  assign head_load = ~head_valid | transfer;
  assign queued = backlog != 2'd0;
  assign bypass = head_load & ~queued;
  assign queue_push = push & ~bypass;
  assign queue_pop = head_load & queued;

  // Valids and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      backlog <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= queued | push;
      end
      if (queue_push) begin
        write_pointer <= ~write_pointer;
      end
      if (queue_pop) begin
        read_pointer <= ~read_pointer;
      end
      backlog <= backlog + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // Records
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_record <= queued ? queue[read_pointer] : push_record;
    end
    if (push) begin
      queue[write_pointer] <= push_record;
    end
  end

  assign head_slice = head_record[2:0];
  assign cmpl_data = head_record;

  // Queue space
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (bypass || backlog != 2'd2 || queue_pop));

endmodule
