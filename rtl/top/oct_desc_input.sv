// Descriptor lane input skid
module oct_desc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_allowed,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         accept,
  output logic         ready_level,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,
  output logic         holding
);

  logic         spare_valid;
  logic [127:0] spare_data;
  logic         head_load;
  logic         spare_valid_next;

  assign accept = desc_valid & ready_level;
  assign head_load = ~head_valid | pop;
  assign spare_valid_next = spare_valid ? ~head_load : (accept & ~head_load);

  // Entry valids and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_level <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_level <= ~spare_valid_next & ready_allowed;
    end
  end

  // Entry data
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : desc_data;
    end
    if (!spare_valid) begin
      spare_data <= desc_data;
    end
  end

  assign holding = head_valid | spare_valid;

endmodule
