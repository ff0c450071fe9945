// Four-state run of the top netlist from an unknown start: reset, clear, a few descriptors and a register read
`timescale 1ns/1ps
module xprop_top_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         desc0_valid = 1'b0;
  logic [127:0] desc0_data = '0;
  logic         desc1_valid = 1'b0;
  logic [127:0] desc1_data = '0;
  logic         cmpl0_ready = 1'b1;
  logic         cmpl1_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  wire          desc0_ready;
  wire          desc1_ready;
  wire          cmpl0_valid;
  wire  [95:0]  cmpl0_data;
  wire          cmpl1_valid;
  wire  [95:0]  cmpl1_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [35:0]  scan_out;

  oct_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .desc0_valid(desc0_valid), .desc0_data(desc0_data),
    .desc0_ready(desc0_ready), .desc1_valid(desc1_valid), .desc1_data(desc1_data), .desc1_ready(desc1_ready),
    .cmpl0_valid(cmpl0_valid), .cmpl0_data(cmpl0_data), .cmpl0_ready(cmpl0_ready), .cmpl1_valid(cmpl1_valid),
    .cmpl1_data(cmpl1_data), .cmpl1_ready(cmpl1_ready), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack),
    .reg_rdata(reg_rdata), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5 core_clk = !core_clk;
  always #5 reg_clk = !reg_clk;

  // Control outputs
  // Both resets are low from the start, and the interface holds every ready, valid and acknowledge low from
  // the assertion, so checks start at the first falling clock edge.
  logic checking = 1'b0;
  int   unknown = 0;
  int   records = 0;

  always @(negedge core_clk) begin
    if (checking && $isunknown({desc0_ready, desc1_ready, cmpl0_valid, cmpl1_valid, reg_ack})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown control output at %0.1f ns: desc ready %b %b, cmpl valid %b %b, reg_ack %b", $time,
                 desc0_ready, desc1_ready, cmpl0_valid, cmpl1_valid, reg_ack);
      end
    end
  end

  always @(posedge core_clk) begin
    records <= records + (cmpl0_valid === 1'b1) + (cmpl1_valid === 1'b1);
  end

  // Descriptor of one whole message at position 0 of a domain
  function automatic logic [127:0] message(input int domain, input int slot);
    logic [127:0] word;
    word = '0;
    word[8:0] = 9'(domain);
    word[15:9] = 7'(slot);
    word[79:64] = 16'd64;
    word[80] = 1'b1;
    word[81] = 1'b1;
    word[105:82] = 24'(slot + 1);
    return word;
  endfunction

  initial begin
    @(negedge core_clk);
    checking = 1'b1;
    repeat (40) @(posedge core_clk);
    core_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;

    // Clear
    wait (desc0_ready === 1'b1 && desc1_ready === 1'b1);
    @(posedge core_clk);

    // Traffic, one message to each slice, two lanes at a time
    // Ready is sampled at the falling edge, so the rising edge after it transfers both lanes.
    for (int index = 0; index < 8; index += 2) begin
      desc0_valid <= 1'b1;
      desc0_data <= message(index, index);
      desc1_valid <= 1'b1;
      desc1_data <= message(index + 1, index + 1);
      @(negedge core_clk);
      while (desc0_ready !== 1'b1 || desc1_ready !== 1'b1) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
    end
    desc0_valid <= 1'b0;
    desc1_valid <= 1'b0;
    repeat (40) @(posedge core_clk);

    // Register read of the identity
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_addr <= 12'h000;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    repeat (4) @(posedge reg_clk);

    $display("top: %0d records, %0d cycles with an unknown control output", records, unknown);
    if (unknown > 0 || records != 8) begin
      $error("XPROP FAIL top");
    end else begin
      $display("XPROP PASS top");
    end
    $finish;
  end

  initial begin
    #5000;
    $error("XPROP FAIL top: time-out with %0d records and %0d cycles with an unknown control output", records,
           unknown);
    $finish;
  end

endmodule
