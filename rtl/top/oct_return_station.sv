// Return station for one slice's records
module oct_return_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_out_valid,
  input  logic [92:0] slice_out_rec,
  output logic        slice_out_credit,
  output logic        head_valid,
  output logic        head_deep,
  output logic [92:0] head_rec,
  input  logic        pop,
  output logic        holding
);

  // The slice holds one credit per entry, so eight entries cover the credit
  // loop of six cycles with a margin of two.
  localparam int DEPTH = 8;

  logic [92:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;

  // Pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      slice_out_credit <= 1'b0;
    end else begin
      if (slice_out_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(slice_out_valid) - 4'(pop);
      slice_out_credit <= pop;
    end
  end

  // Record storage
  always_ff @(posedge clk) begin
    if (slice_out_valid) begin
      entry[write_pointer] <= slice_out_rec;
    end
  end

  assign head_valid = count != 4'd0;
  assign head_deep = count[3:1] != 3'd0;
  assign head_rec = entry[read_pointer];

  assign holding = head_valid | slice_out_credit;

  // Credit protocol
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    slice_out_valid |-> count != 4'(DEPTH));

endmodule
