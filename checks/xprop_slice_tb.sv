// Four-state run of the slice netlist from an unknown start: reset, clear, a few descriptors and a register read
`timescale 1ns/1ps
module xprop_slice_tb;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [124:0] in_desc = '0;
  logic         out_credit = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire          busy;
  wire          in_credit;
  wire          out_valid;
  wire  [92:0]  out_rec;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [3:0]   scan_out;

  oct_slice dut (
    .core_clk(core_clk), .rst_n(rst_n), .busy(busy), .in_valid(in_valid), .in_desc(in_desc),
    .in_credit(in_credit), .out_valid(out_valid), .out_rec(out_rec), .out_credit(out_credit),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.5 core_clk = !core_clk;

  // Control outputs
  // The slice registers its reset at the pin, so checks start once the reset has taken two edges.
  logic checking = 1'b0;
  int   unknown = 0;
  int   credits = 0;
  int   records = 0;

  always @(negedge core_clk) begin
    if (checking && $isunknown({busy, in_credit, out_valid, cfg_ack})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown control output at %0.1f ns: busy %b in_credit %b out_valid %b cfg_ack %b", $realtime, busy,
                 in_credit, out_valid, cfg_ack);
      end
    end
  end

  always @(posedge core_clk) begin
    if (in_credit === 1'b1) begin
      credits <= credits + 1;
    end
    out_credit <= (out_valid === 1'b1);
    if (out_valid === 1'b1) begin
      records <= records + 1;
    end
  end

  // Descriptor of one whole message at position 0 of a local domain, bits 127:3 as the slice takes them
  function automatic logic [124:0] message(input int domain, input int slot);
    logic [127:0] word;
    word = '0;
    word[8:0] = 9'(domain * 8);
    word[15:9] = 7'(slot);
    word[79:64] = 16'd64;
    word[80] = 1'b1;
    word[81] = 1'b1;
    word[105:82] = 24'(slot + 1);
    return word[127:3];
  endfunction

  initial begin
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (20) @(posedge core_clk);
    rst_n <= 1'b1;

    // Clear and initial credits
    wait (credits == 8);
    repeat (4) @(posedge core_clk);

    // Traffic
    for (int index = 0; index < 4; index++) begin
      in_valid <= 1'b1;
      in_desc <= message(index, index);
      @(posedge core_clk);
    end
    in_valid <= 1'b0;
    repeat (20) @(posedge core_clk);

    // Register read of the slice status
    cfg_req <= 1'b1;
    cfg_addr <= 8'h00;
    @(posedge core_clk);
    cfg_req <= 1'b0;
    wait (cfg_ack === 1'b1);
    repeat (40) @(posedge core_clk);

    $display("slice: %0d credits, %0d records, %0d cycles with an unknown control output", credits, records, unknown);
    if (unknown > 0 || records != 4) begin
      $error("XPROP FAIL slice");
    end else begin
      $display("XPROP PASS slice");
    end
    $finish;
  end

  initial begin
    #2000;
    $error("XPROP FAIL slice: time-out with %0d credits, %0d records and %0d cycles with an unknown control output",
           credits, records, unknown);
    $finish;
  end

endmodule
