module pme_sync (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
