module pme_top_station (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  output logic slice_rst_n,

  input  logic [31:0] gate_data,
  input  logic gate_valid,
  output logic [31:0] cap_data,
  output logic cap_valid,

  input  logic [47:0] channel_beat,
  input  logic channel_valid,
  output logic credit,
  output logic [47:0] job_data,
  output logic job_valid,
  input  logic job_ready,

  input  logic [63:0] lag_data,
  input  logic lag_valid,
  output logic lag_ready,
  output logic [63:0] combiner_data,
  output logic combiner_valid,
  input  logic combiner_ready
);

  logic job_ready_q;
  logic held;
  logic present;

  // a beat may be presented when the slice was ready two cycles before
  assign present = (held || channel_valid) && job_ready_q;

  always_ff @(posedge clk) begin
    slice_rst_n <= !reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid <= 1'b0;
      job_ready_q <= 1'b0;
      held <= 1'b0;
      job_valid <= 1'b0;
      credit <= 1'b0;
      combiner_valid <= 1'b0;
      lag_ready <= 1'b0;
    end else begin
      cap_valid <= gate_valid;
      job_ready_q <= job_ready;
      held <= (held || channel_valid) && !present;
      job_valid <= present;
      credit <= present;
      combiner_valid <= lag_valid;
      lag_ready <= combiner_ready;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= gate_data;
    combiner_data <= lag_data;
  end

  pme_top_gated_register #(.WIDTH(48)) u_job_data (
    .clk(clk),
    .test_enable(test_enable),
    .enable(channel_valid),
    .d(channel_beat),
    .q(job_data)
  );

endmodule
