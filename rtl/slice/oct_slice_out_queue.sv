// Release record queue with the output credit counter
module oct_slice_out_queue #(
  parameter int WIDTH = 93,
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        push_valid,
  input  logic [WIDTH-1:0]            push_data,
  output logic                        pop,
  output logic [WIDTH-1:0]            head_data,
  input  logic                        credit,
  output logic [$clog2(DEPTH+1)-1:0]  count,
  output logic                        credits_full
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   credits;

  // Storage
  assign head_data = entries[read_pointer];
  assign pop = (count != '0) && (credits != '0);
  assign credits_full = credits == COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push_valid && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= COUNT_BITS'(DEPTH);
    end else if (pop && !credit) begin
      credits <= credits - 1'b1;
    end else if (credit && !pop) begin
      credits <= credits + 1'b1;
    end
  end

endmodule
