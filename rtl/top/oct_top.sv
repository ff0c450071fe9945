// Tolima-OCT top level
//
// The spine steers descriptors from the two lanes to the eight slices by
// domain[2:0], collects each slice's records in a return station and merges
// them onto the two release lanes. The register port crosses from reg_clk to
// the core side, which reads the top registers and runs slice registers over
// the configuration buses. Every slice and the spine run behind their own
// root clock gate, and a small always-on group decides when each gate opens.
module oct_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         desc0_valid,
  input  logic [127:0] desc0_data,
  output logic         desc0_ready,
  input  logic         desc1_valid,
  input  logic [127:0] desc1_data,
  output logic         desc1_ready,
  output logic         cmpl0_valid,
  output logic [95:0]  cmpl0_data,
  input  logic         cmpl0_ready,
  output logic         cmpl1_valid,
  output logic [95:0]  cmpl1_data,
  input  logic         cmpl1_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clocks and resets
  logic       always_clk;
  logic       spine_clk;
  logic [7:0] slice_clk;
  logic       core_rst_sync_n;
  logic       port_rst_n;
  logic       reg_rst_sync_n;
  logic       spine_enable;
  logic [7:0] slice_enable;
  logic       request_sync;

  // Descriptor path
  logic         lane0_ready_level;
  logic         lane1_ready_level;
  logic         ready_allowed;
  logic         desc0_accept;
  logic         desc1_accept;
  logic         lane0_head_valid;
  logic         lane1_head_valid;
  logic [127:0] lane0_head_data;
  logic [127:0] lane1_head_data;
  logic         lane0_pop;
  logic         lane1_pop;
  logic         lane0_holding;
  logic         lane1_holding;
  logic [7:0]   flight0_target;
  logic [7:0]   flight1_target;
  logic [124:0] flight0_desc;
  logic [124:0] flight1_desc;
  logic         all_cleared;
  logic         dispatch_holding;

  // Slice stations
  logic [7:0]       credit_return;
  logic [7:0]       station_busy;
  logic [7:0]       station_demand;
  logic [7:0]       station_holding;
  logic [7:0]       station_cfg_ack;
  logic [7:0][31:0] station_cfg_rdata;
  logic [7:0]       return_valid;
  logic [7:0]       return_deep;
  logic [7:0][92:0] return_rec;
  logic [7:0]       return_pop;
  logic [7:0]       return_holding;

  // Slice pins
  logic         slice_rst_n [8];
  logic         slice_busy [8];
  logic         slice_in_valid [8];
  logic [124:0] slice_in_desc [8];
  logic         slice_in_credit [8];
  logic         slice_out_valid [8];
  logic [92:0]  slice_out_rec [8];
  logic         slice_out_credit [8];
  logic         slice_cfg_req [8];
  logic         slice_cfg_we [8];
  logic [7:0]   slice_cfg_addr [8];
  logic [31:0]  slice_cfg_wdata [8];
  logic         slice_cfg_ack [8];
  logic [31:0]  slice_cfg_rdata [8];

  // Release path
  logic        merge0_push;
  logic        merge1_push;
  logic [95:0] merge0_record;
  logic [95:0] merge1_record;
  logic        merge_holding;
  logic        cmpl0_head_valid;
  logic        cmpl1_head_valid;
  logic [1:0]  cmpl0_backlog;
  logic [1:0]  cmpl1_backlog;
  logic [2:0]  cmpl0_head_slice;
  logic [2:0]  cmpl1_head_slice;
  logic        cmpl0_transfer;
  logic        cmpl1_transfer;

  // Register port
  logic        request_level;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_level;
  logic        core_idle_level;
  logic [31:0] core_rdata;
  logic [7:0]  cfg_start;
  logic [7:0]  cfg_pending;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        reg_core_holding;

  // Gate control
  logic       spine_holding;
  logic       spine_active;
  logic [7:0] slice_demand;

  // Always-on branch
  oct_clock_buffer u_always_buffer (
    .clk          (core_clk),
    .buffered_clk (always_clk)
  );

  oct_reset_sync u_core_reset_sync (
    .clk       (always_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // A second copy of the core reset level masks the lane ready and valid
  // outputs, so they drop as soon as the reset is asserted and that net stays
  // off the spine's reset tree.
  oct_reset_sync u_port_reset_sync (
    .clk       (always_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (port_rst_n)
  );

  // The request synchronizer clears from the reset pin, like the reset
  // synchronizer's own stages.
  oct_sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (always_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  oct_gate_control u_gate_control (
    .clk          (always_clk),
    .rst_n        (core_rst_sync_n),
    .desc0_valid  (desc0_valid),
    .desc1_valid  (desc1_valid),
    .request_sync (request_sync),
    .spine_active (spine_active),
    .slice_demand (slice_demand),
    .spine_enable (spine_enable),
    .slice_enable (slice_enable)
  );

  // Root gates
  oct_clock_gate u_spine_gate (
    .clk         (core_clk),
    .enable      (spine_enable),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  oct_clock_gate u_slice_gate0 (
    .clk         (core_clk),
    .enable      (slice_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[0])
  );

  oct_clock_gate u_slice_gate1 (
    .clk         (core_clk),
    .enable      (slice_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[1])
  );

  oct_clock_gate u_slice_gate2 (
    .clk         (core_clk),
    .enable      (slice_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[2])
  );

  oct_clock_gate u_slice_gate3 (
    .clk         (core_clk),
    .enable      (slice_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[3])
  );

  oct_clock_gate u_slice_gate4 (
    .clk         (core_clk),
    .enable      (slice_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[4])
  );

  oct_clock_gate u_slice_gate5 (
    .clk         (core_clk),
    .enable      (slice_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[5])
  );

  oct_clock_gate u_slice_gate6 (
    .clk         (core_clk),
    .enable      (slice_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[6])
  );

  oct_clock_gate u_slice_gate7 (
    .clk         (core_clk),
    .enable      (slice_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (slice_clk[7])
  );
  // Spine activity. Ready is left out of the holding term, so ready drops
  // one cycle before the spine's own enable does.
  assign spine_holding = lane0_holding
                       | lane1_holding
                       | dispatch_holding
                       | (|station_holding)
                       | (|return_holding)
                       | merge_holding
                       | cmpl0_head_valid
                       | cmpl1_head_valid
                       | reg_core_holding
                       | (|slice_enable);
  assign spine_active = spine_holding | lane0_ready_level | lane1_ready_level;

  // A slice's gate demand covers every transfer on its way to the slice,
  // including the credit of each record in its return station.
  assign slice_demand = station_demand | return_holding | cfg_pending;

  assign ready_allowed = all_cleared & (spine_holding | desc0_valid | desc1_valid);

  // Descriptor lanes
  oct_desc_input u_lane0_input (
    .clk           (spine_clk),
    .rst_n         (core_rst_sync_n),
    .ready_allowed (ready_allowed),
    .desc_valid    (desc0_valid),
    .desc_data     (desc0_data),
    .accept        (desc0_accept),
    .ready_level   (lane0_ready_level),
    .head_valid    (lane0_head_valid),
    .head_data     (lane0_head_data),
    .pop           (lane0_pop),
    .holding       (lane0_holding)
  );

  oct_desc_input u_lane1_input (
    .clk           (spine_clk),
    .rst_n         (core_rst_sync_n),
    .ready_allowed (ready_allowed),
    .desc_valid    (desc1_valid),
    .desc_data     (desc1_data),
    .accept        (desc1_accept),
    .ready_level   (lane1_ready_level),
    .head_valid    (lane1_head_valid),
    .head_data     (lane1_head_data),
    .pop           (lane1_pop),
    .holding       (lane1_holding)
  );

  oct_desc_dispatch u_dispatch (
    .clk            (spine_clk),
    .rst_n          (core_rst_sync_n),
    .lane0_valid    (lane0_head_valid),
    .lane0_data     (lane0_head_data),
    .lane0_pop      (lane0_pop),
    .lane1_valid    (lane1_head_valid),
    .lane1_data     (lane1_head_data),
    .lane1_pop      (lane1_pop),
    .credit_return  (credit_return),
    .flight0_target (flight0_target),
    .flight0_desc   (flight0_desc),
    .flight1_target (flight1_target),
    .flight1_desc   (flight1_desc),
    .all_cleared    (all_cleared),
    .holding        (dispatch_holding)
  );

  // Stations beside the slices
  for (genvar i = 0; i < 8; i++) begin : g_station
    oct_slice_station #(
      .INDEX (3'(i))
    ) u_station (
      .clk             (spine_clk),
      .rst_n           (core_rst_sync_n),
      .flight0_target  (flight0_target),
      .flight0_desc    (flight0_desc),
      .flight1_target  (flight1_target),
      .flight1_desc    (flight1_desc),
      .cfg_start       (cfg_start[i]),
      .cfg_we          (cfg_we),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_ack         (station_cfg_ack[i]),
      .cfg_rdata       (station_cfg_rdata[i]),
      .credit_return   (credit_return[i]),
      .busy            (station_busy[i]),
      .demand          (station_demand[i]),
      .holding         (station_holding[i]),
      .slice_rst_n     (slice_rst_n[i]),
      .slice_in_valid  (slice_in_valid[i]),
      .slice_in_desc   (slice_in_desc[i]),
      .slice_in_credit (slice_in_credit[i]),
      .slice_busy      (slice_busy[i]),
      .slice_cfg_req   (slice_cfg_req[i]),
      .slice_cfg_we    (slice_cfg_we[i]),
      .slice_cfg_addr  (slice_cfg_addr[i]),
      .slice_cfg_wdata (slice_cfg_wdata[i]),
      .slice_cfg_ack   (slice_cfg_ack[i]),
      .slice_cfg_rdata (slice_cfg_rdata[i])
    );

    oct_return_station u_return (
      .clk              (spine_clk),
      .rst_n            (core_rst_sync_n),
      .slice_out_valid  (slice_out_valid[i]),
      .slice_out_rec    (slice_out_rec[i]),
      .slice_out_credit (slice_out_credit[i]),
      .head_valid       (return_valid[i]),
      .head_deep        (return_deep[i]),
      .head_rec         (return_rec[i]),
      .pop              (return_pop[i]),
      .holding          (return_holding[i])
    );
  end

  // Slices
  oct_slice u_slice0 (
    .core_clk   (slice_clk[0]),
    .rst_n      (slice_rst_n[0]),
    .busy       (slice_busy[0]),
    .in_valid   (slice_in_valid[0]),
    .in_desc    (slice_in_desc[0]),
    .in_credit  (slice_in_credit[0]),
    .out_valid  (slice_out_valid[0]),
    .out_rec    (slice_out_rec[0]),
    .out_credit (slice_out_credit[0]),
    .cfg_req    (slice_cfg_req[0]),
    .cfg_we     (slice_cfg_we[0]),
    .cfg_addr   (slice_cfg_addr[0]),
    .cfg_wdata  (slice_cfg_wdata[0]),
    .cfg_ack    (slice_cfg_ack[0]),
    .cfg_rdata  (slice_cfg_rdata[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  oct_slice u_slice1 (
    .core_clk   (slice_clk[1]),
    .rst_n      (slice_rst_n[1]),
    .busy       (slice_busy[1]),
    .in_valid   (slice_in_valid[1]),
    .in_desc    (slice_in_desc[1]),
    .in_credit  (slice_in_credit[1]),
    .out_valid  (slice_out_valid[1]),
    .out_rec    (slice_out_rec[1]),
    .out_credit (slice_out_credit[1]),
    .cfg_req    (slice_cfg_req[1]),
    .cfg_we     (slice_cfg_we[1]),
    .cfg_addr   (slice_cfg_addr[1]),
    .cfg_wdata  (slice_cfg_wdata[1]),
    .cfg_ack    (slice_cfg_ack[1]),
    .cfg_rdata  (slice_cfg_rdata[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  oct_slice u_slice2 (
    .core_clk   (slice_clk[2]),
    .rst_n      (slice_rst_n[2]),
    .busy       (slice_busy[2]),
    .in_valid   (slice_in_valid[2]),
    .in_desc    (slice_in_desc[2]),
    .in_credit  (slice_in_credit[2]),
    .out_valid  (slice_out_valid[2]),
    .out_rec    (slice_out_rec[2]),
    .out_credit (slice_out_credit[2]),
    .cfg_req    (slice_cfg_req[2]),
    .cfg_we     (slice_cfg_we[2]),
    .cfg_addr   (slice_cfg_addr[2]),
    .cfg_wdata  (slice_cfg_wdata[2]),
    .cfg_ack    (slice_cfg_ack[2]),
    .cfg_rdata  (slice_cfg_rdata[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  oct_slice u_slice3 (
    .core_clk   (slice_clk[3]),
    .rst_n      (slice_rst_n[3]),
    .busy       (slice_busy[3]),
    .in_valid   (slice_in_valid[3]),
    .in_desc    (slice_in_desc[3]),
    .in_credit  (slice_in_credit[3]),
    .out_valid  (slice_out_valid[3]),
    .out_rec    (slice_out_rec[3]),
    .out_credit (slice_out_credit[3]),
    .cfg_req    (slice_cfg_req[3]),
    .cfg_we     (slice_cfg_we[3]),
    .cfg_addr   (slice_cfg_addr[3]),
    .cfg_wdata  (slice_cfg_wdata[3]),
    .cfg_ack    (slice_cfg_ack[3]),
    .cfg_rdata  (slice_cfg_rdata[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  oct_slice u_slice4 (
    .core_clk   (slice_clk[4]),
    .rst_n      (slice_rst_n[4]),
    .busy       (slice_busy[4]),
    .in_valid   (slice_in_valid[4]),
    .in_desc    (slice_in_desc[4]),
    .in_credit  (slice_in_credit[4]),
    .out_valid  (slice_out_valid[4]),
    .out_rec    (slice_out_rec[4]),
    .out_credit (slice_out_credit[4]),
    .cfg_req    (slice_cfg_req[4]),
    .cfg_we     (slice_cfg_we[4]),
    .cfg_addr   (slice_cfg_addr[4]),
    .cfg_wdata  (slice_cfg_wdata[4]),
    .cfg_ack    (slice_cfg_ack[4]),
    .cfg_rdata  (slice_cfg_rdata[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  oct_slice u_slice5 (
    .core_clk   (slice_clk[5]),
    .rst_n      (slice_rst_n[5]),
    .busy       (slice_busy[5]),
    .in_valid   (slice_in_valid[5]),
    .in_desc    (slice_in_desc[5]),
    .in_credit  (slice_in_credit[5]),
    .out_valid  (slice_out_valid[5]),
    .out_rec    (slice_out_rec[5]),
    .out_credit (slice_out_credit[5]),
    .cfg_req    (slice_cfg_req[5]),
    .cfg_we     (slice_cfg_we[5]),
    .cfg_addr   (slice_cfg_addr[5]),
    .cfg_wdata  (slice_cfg_wdata[5]),
    .cfg_ack    (slice_cfg_ack[5]),
    .cfg_rdata  (slice_cfg_rdata[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  oct_slice u_slice6 (
    .core_clk   (slice_clk[6]),
    .rst_n      (slice_rst_n[6]),
    .busy       (slice_busy[6]),
    .in_valid   (slice_in_valid[6]),
    .in_desc    (slice_in_desc[6]),
    .in_credit  (slice_in_credit[6]),
    .out_valid  (slice_out_valid[6]),
    .out_rec    (slice_out_rec[6]),
    .out_credit (slice_out_credit[6]),
    .cfg_req    (slice_cfg_req[6]),
    .cfg_we     (slice_cfg_we[6]),
    .cfg_addr   (slice_cfg_addr[6]),
    .cfg_wdata  (slice_cfg_wdata[6]),
    .cfg_ack    (slice_cfg_ack[6]),
    .cfg_rdata  (slice_cfg_rdata[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  oct_slice u_slice7 (
    .core_clk   (slice_clk[7]),
    .rst_n      (slice_rst_n[7]),
    .busy       (slice_busy[7]),
    .in_valid   (slice_in_valid[7]),
    .in_desc    (slice_in_desc[7]),
    .in_credit  (slice_in_credit[7]),
    .out_valid  (slice_out_valid[7]),
    .out_rec    (slice_out_rec[7]),
    .out_credit (slice_out_credit[7]),
    .cfg_req    (slice_cfg_req[7]),
    .cfg_we     (slice_cfg_we[7]),
    .cfg_addr   (slice_cfg_addr[7]),
    .cfg_wdata  (slice_cfg_wdata[7]),
    .cfg_ack    (slice_cfg_ack[7]),
    .cfg_rdata  (slice_cfg_rdata[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );
  // Release lanes
  oct_cmpl_merge u_merge (
    .clk              (spine_clk),
    .rst_n            (core_rst_sync_n),
    .station_valid    (return_valid),
    .station_deep     (return_deep),
    .station_rec      (return_rec),
    .station_pop      (return_pop),
    .lane0_backlog    (cmpl0_backlog),
    .lane0_transfer   (cmpl0_transfer),
    .lane0_head_slice (cmpl0_head_slice),
    .lane0_push       (merge0_push),
    .lane0_record     (merge0_record),
    .lane1_backlog    (cmpl1_backlog),
    .lane1_transfer   (cmpl1_transfer),
    .lane1_head_slice (cmpl1_head_slice),
    .lane1_push       (merge1_push),
    .lane1_record     (merge1_record),
    .holding          (merge_holding)
  );

  oct_cmpl_output u_cmpl0_output (
    .clk         (spine_clk),
    .rst_n       (core_rst_sync_n),
    .push        (merge0_push),
    .push_record (merge0_record),
    .head_valid  (cmpl0_head_valid),
    .head_slice  (cmpl0_head_slice),
    .backlog     (cmpl0_backlog),
    .cmpl_data   (cmpl0_data),
    .cmpl_ready  (cmpl0_ready),
    .transfer    (cmpl0_transfer)
  );

  oct_cmpl_output u_cmpl1_output (
    .clk         (spine_clk),
    .rst_n       (core_rst_sync_n),
    .push        (merge1_push),
    .push_record (merge1_record),
    .head_valid  (cmpl1_head_valid),
    .head_slice  (cmpl1_head_slice),
    .backlog     (cmpl1_backlog),
    .cmpl_data   (cmpl1_data),
    .cmpl_ready  (cmpl1_ready),
    .transfer    (cmpl1_transfer)
  );

  // Lane handshake outputs
  assign desc0_ready = lane0_ready_level & port_rst_n;
  assign desc1_ready = lane1_ready_level & port_rst_n;
  assign cmpl0_valid = cmpl0_head_valid & port_rst_n;
  assign cmpl1_valid = cmpl1_head_valid & port_rst_n;

  // Register port
  oct_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  oct_reg_host u_reg_host (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (reg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .core_ack_level  (core_ack_level),
    .core_idle_level (core_idle_level),
    .core_rdata      (core_rdata)
  );

  oct_reg_core u_reg_core (
    .clk            (spine_clk),
    .rst_n          (core_rst_sync_n),
    .request_sync   (request_sync),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .ack_level      (core_ack_level),
    .idle_level     (core_idle_level),
    .rdata          (core_rdata),
    .all_cleared    (all_cleared),
    .slice_busy     (station_busy),
    .desc0_accept   (desc0_accept),
    .desc1_accept   (desc1_accept),
    .cmpl0_transfer (cmpl0_transfer),
    .cmpl1_transfer (cmpl1_transfer),
    .cfg_start      (cfg_start),
    .cfg_pending    (cfg_pending),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (station_cfg_ack),
    .cfg_rdata      (station_cfg_rdata),
    .holding        (reg_core_holding)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[35:32] = 4'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[35:32];

  // Gate checks
  for (genvar i = 0; i < 8; i++) begin : g_gate_check
    slice_gate_open: assert property (@(posedge always_clk) disable iff (!core_rst_sync_n)
      (slice_in_valid[i] | slice_out_credit[i] | slice_cfg_req[i]) |-> slice_enable[i]);
  end

  spine_gate_open: assert property (@(posedge always_clk) disable iff (!core_rst_sync_n)
    spine_active |-> spine_enable);

endmodule
