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
  logic free;
  logic push;
  logic select;
  logic [63:0] push_data;

  assign lead = report_valid & report_lead;
  assign select = lead[0] ? 1'b0 : lead[1] ? 1'b1 : !report_valid[0];
  assign push_data = report_beat[select];

  // The beat is chosen only when the output register frees, so a lead beat that
  // arrives during backpressure still overtakes every continuation beat. This
  // puts rpt_ready ahead of the combiners' report registers in the east strip.
  assign free = !rpt_valid || rpt_ready;
  assign push = free && report_valid != 2'd0;
  assign report_take = push ? 2'(1) << select : 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      rpt_valid <= 1'b0;
    end else if (free) begin
      rpt_valid <= push;
    end
  end

  pme_top_gated_register #(.WIDTH(64)) u_output (
    .clk(clk),
    .test_enable(test_enable),
    .enable(push),
    .d(push_data),
    .q(rpt_data)
  );

endmodule
