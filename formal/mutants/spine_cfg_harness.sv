// Register core and the station of slice 0, with the slice and the other stations left free
module spine_cfg_harness (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request_sync,
  input  logic              held_we,
  input  logic [11:0]       held_addr,
  input  logic [31:0]       held_wdata,
  input  logic              all_cleared,
  input  logic [7:0]        slice_busy,
  input  logic              desc0_accept,
  input  logic              desc1_accept,
  input  logic              cmpl0_transfer,
  input  logic              cmpl1_transfer,
  input  logic [7:1]        other_cfg_ack,
  input  logic [7:1][31:0]  other_cfg_rdata,
  input  logic [7:0]        flight0_target,
  input  logic [124:0]      flight0_desc,
  input  logic [7:0]        flight1_target,
  input  logic [124:0]      flight1_desc,
  input  logic              slice_in_credit,
  input  logic              station_slice_busy,
  input  logic              slice_cfg_ack,
  input  logic [31:0]       slice_cfg_rdata
);

  // Reset for the first cycles, long enough to reach the slice's pins through the station
  logic [1:0] age = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      age <= age + 2'd1;
    end
  end

  assign started = age == 2'd3;

  // Register core
  logic              ack_level;
  logic              idle_level;
  logic [31:0]       rdata;
  logic [7:0]        cfg_start;
  logic [7:0]        cfg_pending;
  logic              cfg_we;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;
  logic              holding;

  oct_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_sync   (request_sync),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (ack_level),
    .idle_level     (idle_level),
    .rdata          (rdata),
    .all_cleared    (all_cleared),
    .slice_busy     (slice_busy),
    .desc0_accept   (desc0_accept),
    .desc1_accept   (desc1_accept),
    .cmpl0_transfer (cmpl0_transfer),
    .cmpl1_transfer (cmpl1_transfer),
    .cfg_start      (cfg_start),
    .cfg_pending    (cfg_pending),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .holding        (holding)
  );

  // Station of slice 0
  logic         station_cfg_ack;
  logic [31:0]  station_cfg_rdata;
  logic         credit_return;
  logic         station_busy;
  logic         demand;
  logic         station_holding;
  logic         slice_rst_n;
  logic         slice_in_valid;
  logic [124:0] slice_in_desc;
  logic         slice_cfg_req;
  logic         slice_cfg_we;
  logic [7:0]   slice_cfg_addr;
  logic [31:0]  slice_cfg_wdata;

  oct_slice_station #(
    .INDEX (3'd0)
  ) u_station (
    .clk             (clk),
    .rst_n           (rst_n),
    .flight0_target  (flight0_target),
    .flight0_desc    (flight0_desc),
    .flight1_target  (flight1_target),
    .flight1_desc    (flight1_desc),
    .cfg_start       (cfg_start[0]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (station_cfg_ack),
    .cfg_rdata       (station_cfg_rdata),
    .credit_return   (credit_return),
    .busy            (station_busy),
    .demand          (demand),
    .holding         (station_holding),
    .slice_rst_n     (slice_rst_n),
    .slice_in_valid  (slice_in_valid),
    .slice_in_desc   (slice_in_desc),
    .slice_in_credit (slice_in_credit),
    .slice_busy      (station_slice_busy),
    .slice_cfg_req   (slice_cfg_req),
    .slice_cfg_we    (slice_cfg_we),
    .slice_cfg_addr  (slice_cfg_addr),
    .slice_cfg_wdata (slice_cfg_wdata),
    .slice_cfg_ack   (slice_cfg_ack),
    .slice_cfg_rdata (slice_cfg_rdata)
  );

  assign cfg_ack = {other_cfg_ack, station_cfg_ack};
  assign cfg_rdata = {other_cfg_rdata, station_cfg_rdata};

  // Access open at the slice's pins
  logic        pending;
  logic        held_slice_we;
  logic [7:0]  held_slice_addr;
  logic [31:0] held_slice_wdata;

  cfg_hold_monitor u_monitor (
    .clk        (clk),
    .rst_n      (slice_rst_n),
    .cfg_req    (slice_cfg_req),
    .cfg_ack    (slice_cfg_ack),
    .cfg_we     (slice_cfg_we),
    .cfg_addr   (slice_cfg_addr),
    .cfg_wdata  (slice_cfg_wdata),
    .pending    (pending),
    .held_we    (held_slice_we),
    .held_addr  (held_slice_addr),
    .held_wdata (held_slice_wdata)
  );

  // After a core reset every slice clears its tables for 128 cycles before it returns the initial credits
  // that set all_cleared, so no access starts in the cycles that the reset takes to reach the slice's pins.
  logic [2:0] since_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 3'd0;
    end else if (since_reset != 3'd7) begin
      since_reset <= since_reset + 3'd1;
    end
  end

  // The slice's half of the proof shows that it acknowledges only an open access
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (!rst_n || since_reset < 3'd4) begin
      assume (!all_cleared);
    end
    assume (!slice_cfg_ack || pending);
  end

  // No request while an access is open, and the fields held as they were at the request
  always_comb begin
    if (started) begin
      no_request_when_open: assert (!(slice_cfg_req && pending));
      fields_held: assert (!pending || (slice_cfg_we == held_slice_we && slice_cfg_addr == held_slice_addr &&
                                        slice_cfg_wdata == held_slice_wdata));
    end
  end

endmodule
