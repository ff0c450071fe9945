// Root clock gate enables, on the always-on branch
//
// The spine gate stays enabled while the spine reports activity, and the
// slice gates while their demand is high and for HOLD_OFF cycles after it
// falls. The spine reports activity for as long as its lane ready is high,
// so ready has already dropped when the gate closes. A lane valid or a
// register request is captured here and opens the spine gate again.
module oct_gate_control #(
  parameter int HOLD_OFF = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       desc0_valid,
  input  logic       desc1_valid,
  input  logic       request_sync,
  input  logic       spine_active,
  input  logic [7:0] slice_demand,
  output logic       spine_enable,
  output logic [7:0] slice_enable
);

  localparam int HOLD_WIDTH = $clog2(HOLD_OFF);
  localparam logic [HOLD_WIDTH-1:0] HOLD_RELOAD = HOLD_WIDTH'(HOLD_OFF - 1);

  logic                  wake;
  logic                  spine_request;
  logic [HOLD_WIDTH-1:0] hold [8];

  // Spine wake-up and enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      spine_request <= 1'b1;
    end else begin
      wake <= desc0_valid | desc1_valid | request_sync;
      spine_request <= spine_active;
    end
  end

  // The captured wake-up opens the gate for the next edge without passing
  // through the enable register, so the first descriptor after a sleep waits
  // two cycles.
  assign spine_enable = spine_request | wake;

  // Slice enables and hold-off counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || slice_demand[i]) begin
        hold[i] <= HOLD_RELOAD;
        slice_enable[i] <= 1'b1;
      end else begin
        if (hold[i] != '0) begin
          hold[i] <= hold[i] - 1'b1;
        end
        slice_enable[i] <= hold[i] != '0;
      end
    end
  end

endmodule
