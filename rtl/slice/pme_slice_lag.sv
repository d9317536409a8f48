module pme_slice_lag #(
  parameter int LAG = 0
) (
  input  logic               clk,
  input  logic [15:0]        phase_origin,
  input  logic [15:0]        phase_slope,
  input  logic signed [8:0]  data_i,
  input  logic signed [8:0]  data_q,
  input  logic [3:0]         exponent,
  input  logic               pass_first,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q
);

  logic [9:0]  table_index;
  logic [6:0]  octant_index;
  logic        octant_swap;
  logic [8:0]  octant_sine;
  logic [8:0]  octant_cosine;
  logic [8:0]  sine_magnitude;
  logic [8:0]  cosine_magnitude;
  logic signed [9:0]  sine;
  logic signed [9:0]  cosine;
  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_is;
  logic signed [16:0] product_qc;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;

  // phase of this lag, of which the table takes the upper ten bits
  always_ff @(posedge clk) begin
    table_index <= 10'((phase_origin + phase_slope * 16'(LAG)) >> 6);
  end

  // sine and cosine, folded onto the first octant
  assign octant_index = table_index[7] ? ~table_index[6:0] : table_index[6:0];
  assign octant_swap = table_index[8] ^ table_index[7];

  pme_slice_sine_table u_table (
    .index(octant_index),
    .sine(octant_sine),
    .cosine(octant_cosine)
  );

  assign sine_magnitude = octant_swap ? octant_cosine : octant_sine;
  assign cosine_magnitude = octant_swap ? octant_sine : octant_cosine;

  always_ff @(posedge clk) begin
    sine <= table_index[9] ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    cosine <= (table_index[9] ^ table_index[8]) ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

  // rotation, products fit 17 bits because |data| <= 128 and |sine| <= 511
  always_ff @(posedge clk) begin
    product_ic <= 17'(data_i * cosine);
    product_qs <= 17'(data_q * sine);
    product_is <= 17'(data_i * sine);
    product_qc <= 17'(data_q * cosine);
  end

  always_ff @(posedge clk) begin
    rotated_i <= 18'(product_ic) - 18'(product_qs);
    rotated_q <= 18'(product_is) + 18'(product_qc);
  end

  // scale and accumulate
  assign scaled_i = 27'(rotated_i) <<< exponent;
  assign scaled_q = 27'(rotated_q) <<< exponent;

  always_ff @(posedge clk) begin
    accumulator_i <= (pass_first ? 40'sd0 : accumulator_i) + 40'(scaled_i);
    accumulator_q <= (pass_first ? 40'sd0 : accumulator_q) + 40'(scaled_q);
  end

  assign sum_i = accumulator_i[39:16];
  assign sum_q = accumulator_q[39:16];

endmodule
