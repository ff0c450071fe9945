// Descriptor input queue, bypassed when empty
module oct_slice_in_queue #(
  parameter int WIDTH = 104,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  input  logic             clear_done,
  output logic             credit,
  output logic             occupied,
  output logic             credits_pending
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    store;
  logic                    unload;
  logic [3:0]              initial_credits;

  // Head select
  assign occupied = count != '0;
  assign head_valid = occupied || push_valid;
  assign head_data = occupied ? entries[read_pointer] : push_data;

  // A descriptor is stored unless it passes straight to P0 from an empty queue.
  assign store = push_valid && (occupied || !pop);
  assign unload = pop && occupied;

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store && !unload) begin
        count <= count + 1'b1;
      end else if (unload && !store) begin
        count <= count - 1'b1;
      end
    end
  end

  // Initial credits after the clear
  assign credits_pending = initial_credits != 4'd0;
  assign credit = pop || (clear_done && credits_pending);

  // An initial credit waits a cycle when a pop sends its own pulse, so that every credit gets a pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      initial_credits <= 4'(DEPTH);
    end else if (clear_done && credits_pending && !pop) begin
      initial_credits <= initial_credits - 4'd1;
    end
  end

endmodule
