// Register port, core clock side
//
// An access starts when the synchronized request level is high and every
// slice has finished its clear. Top registers are read from the spine, and a
// slice register goes out as a one-cycle cfg_req pulse to that slice's station
// and waits for its cfg_ack. The acknowledge level is then held until the
// request level falls.
module oct_reg_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request_sync,
  input  logic              held_we,
  input  logic [11:0]       held_addr,
  input  logic [31:0]       held_wdata,
  output logic              ack_level,
  output logic              idle_level,
  output logic [31:0]       rdata,
  input  logic              all_cleared,
  input  logic [7:0]        slice_busy,
  input  logic              desc0_accept,
  input  logic              desc1_accept,
  input  logic              cmpl0_transfer,
  input  logic              cmpl1_transfer,
  output logic [7:0]        cfg_start,
  output logic [7:0]        cfg_pending,
  output logic              cfg_we,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [7:0]        cfg_ack,
  input  logic [7:0][31:0]  cfg_rdata,
  output logic              holding
);

  localparam logic [31:0] IDENTIFIER = 32'h4F43_5401;

  logic        state_run;
  logic        state_wait;
  logic [3:0]  address_high;
  logic [3:0]  lane_event;
  logic [31:0] desc0_count;
  logic [31:0] desc1_count;
  logic [31:0] cmpl0_count;
  logic [31:0] cmpl1_count;
  logic        start;
  logic        slice_space;
  logic [7:0]  slice_select;
  logic        slice_ack;
  logic [31:0] slice_rdata;
  logic [31:0] local_rdata;

  assign start = idle_level & request_sync & all_cleared;
  assign slice_space = address_high[3];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_select[s] = address_high[2:0] == 3'(s);
    end
  end

  assign slice_ack = |(cfg_ack & slice_select);

  always_comb begin
    slice_rdata = 32'd0;
    for (int s = 0; s < 8; s++) begin
      slice_rdata = slice_rdata | ({32{slice_select[s]}} & cfg_rdata[s]);
    end
  end

  // Access state, one flop per state so that both levels leave the core
  // side straight from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_level <= 1'b1;
      state_run <= 1'b0;
      state_wait <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      idle_level <= (idle_level & ~start) | (ack_level & ~request_sync);
      state_run <= start;
      state_wait <= (state_run & slice_space) | (state_wait & ~slice_ack);
      ack_level <= (state_run & ~slice_space) | (state_wait & slice_ack) | (ack_level & request_sync);
    end
  end

  // Captured fields
  always_ff @(posedge clk) begin
    if (start) begin
      address_high <= held_addr[11:8];
      cfg_addr <= held_addr[7:0];
      cfg_we <= held_we;
      cfg_wdata <= held_wdata;
    end
  end

  // Slice configuration bus
  assign cfg_start = {8{state_run & slice_space}} & slice_select;
  assign cfg_pending = {8{(state_run & slice_space) | state_wait}} & slice_select;

  // Top registers, all read-only
  always_comb begin
    local_rdata = 32'd0;
    if (address_high[2:0] == 3'd0) begin
      case (cfg_addr)
        8'h00: local_rdata = IDENTIFIER;
        8'h01: local_rdata = {16'd0, slice_busy, 7'd0, all_cleared};
        8'h02: local_rdata = {25'd0, 7'(oct_pkg::WINDOW)};
        8'h04: local_rdata = desc0_count;
        8'h05: local_rdata = desc1_count;
        8'h06: local_rdata = cmpl0_count;
        8'h07: local_rdata = cmpl1_count;
        default: local_rdata = 32'd0;
      endcase
    end
  end

  // Read data, held for the register clock side until the next access
  always_ff @(posedge clk) begin
    if (state_run & ~slice_space) begin
      rdata <= local_rdata;
    end else if (state_wait & slice_ack) begin
      rdata <= slice_rdata;
    end
  end

  // Lane counters. The transfers are registered first, which keeps the lane
  // valid and ready inputs off the 32-bit increments.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_event <= 4'd0;
      desc0_count <= 32'd0;
      desc1_count <= 32'd0;
      cmpl0_count <= 32'd0;
      cmpl1_count <= 32'd0;
    end else begin
      lane_event <= {cmpl1_transfer, cmpl0_transfer, desc1_accept, desc0_accept};
      if (lane_event[0]) begin
        desc0_count <= desc0_count + 32'd1;
      end
      if (lane_event[1]) begin
        desc1_count <= desc1_count + 32'd1;
      end
      if (lane_event[2]) begin
        cmpl0_count <= cmpl0_count + 32'd1;
      end
      if (lane_event[3]) begin
        cmpl1_count <= cmpl1_count + 32'd1;
      end
    end
  end

  assign holding = ~idle_level | (|lane_event);

endmodule
