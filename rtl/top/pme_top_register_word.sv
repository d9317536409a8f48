module pme_top_register_word #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic test_enable,
  input  logic [(WIDTH+7)/8-1:0] byte_enable,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] q
);

  // one clock gate per byte lane, so that wstrb needs no hold multiplexer
  for (genvar b = 0; b < (WIDTH + 7) / 8; b++) begin : lane
    localparam int LOW = 8 * b;
    localparam int HIGH = (8 * b + 7 < WIDTH) ? 8 * b + 7 : WIDTH - 1;

    logic gated_clk;
    logic [HIGH-LOW:0] bits;

    pme_clock_gate u_clock_gate (
      .clk(clk),
      .enable(byte_enable[b]),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= value[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
