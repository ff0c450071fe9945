// P2: release record register and drop classes for the counters
module oct_slice_record #(
  parameter int WINDOW = 64,
  parameter int COUNT_BITS = $clog2(WINDOW + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  op_packet,
  input  logic                  record_valid,
  input  logic [5:0]            record_domain,
  input  logic [15:0]           record_first_seq,
  input  logic [COUNT_BITS-1:0] record_count,
  input  logic [6:0]            record_slot,
  input  logic [31:0]           record_bytes,
  input  logic [23:0]           record_cookie,
  input  logic                  record_error,
  input  logic                  drop_malformed,
  input  logic                  drop_tag_mismatch,
  input  logic                  drop_out_of_window,
  input  logic                  drop_duplicate,
  input  logic                  drop_overrun,
  output logic                  stage_valid,
  output logic                  push_valid,
  output logic [92:0]           push_record,
  output logic                  count_accepted,
  output logic                  count_released,
  output logic                  count_malformed,
  output logic                  count_tag_mismatch,
  output logic                  count_out_of_window,
  output logic                  count_duplicate,
  output logic                  count_overrun
);

  // P2 register
  logic malformed;
  logic tag_mismatch;
  logic out_of_window;
  logic duplicate;
  logic overrun;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
      count_accepted <= 1'b0;
      malformed <= 1'b0;
      tag_mismatch <= 1'b0;
      out_of_window <= 1'b0;
      duplicate <= 1'b0;
      overrun <= 1'b0;
    end else begin
      push_valid <= record_valid;
      count_accepted <= op_packet;
      malformed <= drop_malformed;
      tag_mismatch <= drop_tag_mismatch;
      out_of_window <= drop_out_of_window;
      duplicate <= drop_duplicate;
      overrun <= drop_overrun;
    end
  end

  always_ff @(posedge clk) begin
    push_record <= {record_error, record_cookie, record_bytes, record_slot, 7'(record_count), record_first_seq,
                    record_domain};
  end

  assign stage_valid = push_valid;
  assign count_released = push_valid;

  // Drop classes in the order of the checks
  assign count_malformed = malformed;
  assign count_tag_mismatch = tag_mismatch && !malformed;
  assign count_out_of_window = out_of_window && !malformed && !tag_mismatch;
  assign count_duplicate = duplicate && !malformed && !tag_mismatch && !out_of_window;
  assign count_overrun = overrun && !malformed && !tag_mismatch && !out_of_window && !duplicate;

endmodule
