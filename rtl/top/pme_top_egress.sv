module pme_top_egress (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  input  logic [1:0] report_valid,
  input  logic [1:0] report_lead,
  input  logic [1:0][63:0] report_beat,
  output logic [1:0] report_take,

  output logic [63:0] rpt_data,
  output logic rpt_valid,
  input  logic rpt_ready
);

  // lead beats first, carrier 0 before carrier 1
  logic [1:0] lead;
  logic push;
  logic select;
  logic [63:0] push_data;
  logic skid_valid;
  logic [63:0] skid_data;
  logic taken;

  assign lead = report_valid & report_lead;
  assign push = !skid_valid && report_valid != 2'd0;
  assign select = lead[0] ? 1'b0 : lead[1] ? 1'b1 : !report_valid[0];
  assign push_data = report_beat[select];
  assign report_take = push ? 2'(1) << select : 2'd0;

  // output and skid registers, rpt_ready only selects their hold multiplexers
  // so that the pin path stays one gate deep
  assign taken = rpt_valid && rpt_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rpt_valid || taken) begin
      rpt_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rpt_valid || taken) begin
      rpt_data <= skid_valid ? skid_data : push_data;
    end
  end

  pme_top_gated_register #(.WIDTH(64)) u_skid (
    .clk(clk),
    .test_enable(test_enable),
    .enable(push),
    .d(push_data),
    .q(skid_data)
  );

endmodule
