module pme_slice_correlator #(
  parameter int LAGS = pme_pkg::LAGS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        parity,

  input  logic        re_valid,
  input  logic [6:0]  re_i,
  input  logic [6:0]  re_q,
  input  logic [3:0]  re_exponent,
  input  logic        re_code_a,
  input  logic        re_code_b,
  input  logic        re_symbol_first,
  input  logic [1:0]  re_koff,
  input  logic        re_pass_first,
  input  logic        re_pass_last,

  input  logic        pass_comb,
  input  logic [15:0] pass_phase_base,
  input  logic [15:0] pass_phase_step,
  input  logic [3:0]  pass_job,
  input  logic [7:0]  pass_number,
  input  logic        pass_last_pass,
  input  logic        pass_parity,
  input  logic        pass_damaged,
  input  logic        pass_incomplete,

  output logic        end_ready,

  input  logic        lag_ready_q,
  output logic [63:0] lag_data_q,
  output logic        lag_valid_q
);

  logic [7:1] valid;
  logic [6:1] first;
  logic [7:1] last;
  logic       symbol_first;
  logic [1:0] koff;
  logic [3:0] exponent [1:6];
  logic signed [6:0] mantissa_i [1:3];
  logic signed [6:0] mantissa_q [1:3];
  logic [3:1] code_a;
  logic [3:1] code_b;

  logic               comb;
  logic [15:0]        phase_base;
  logic [15:0]        phase_step;
  logic [15:0]        phase_origin;
  logic [15:0]        phase_slope;
  logic [15:0]        beat_header;
  logic signed [8:0]  term_i;
  logic signed [8:0]  term_q;
  logic signed [8:0]  cross_i;
  logic signed [8:0]  cross_q;
  logic signed [8:0]  data_i;
  logic signed [8:0]  data_q;

  logic                  lag_enable;
  logic [LAGS-1:0]       lag_clk;
  logic [LAGS-1:0][23:0] sum_i;
  logic [LAGS-1:0][23:0] sum_q;
  logic                  power_enable;
  logic                  power_clk;

  // (koff + comb n) x angle, held in bubbles
  function automatic logic [15:0] ramp(
    input logic [15:0] current,
    input logic [15:0] angle,
    input logic        start,
    input logic [1:0]  offset,
    input logic        comb_four,
    input logic        advance
  );
    logic [15:0] augend;
    logic [15:0] addend;
    if (start) begin
      augend = offset[1] ? {angle[14:0], 1'b0} : 16'd0;
      addend = offset[0] ? angle : 16'd0;
    end else begin
      augend = current;
      if (!advance) begin
        addend = 16'd0;
      end else if (comb_four) begin
        addend = {angle[13:0], 2'b00};
      end else begin
        addend = {angle[14:0], 1'b0};
      end
    end
    return augend + addend;
  endfunction

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], re_valid};
    end
  end

  // RE pipeline
  always_ff @(posedge clk) begin
    first <= {first[5:1], re_pass_first};
    last <= {last[6:1], re_pass_last};
    symbol_first <= re_symbol_first;
    koff <= re_koff;
    exponent[1] <= re_exponent;
    for (int s = 2; s <= 6; s++) begin
      exponent[s] <= exponent[s - 1];
    end
    mantissa_i[1] <= re_i;
    mantissa_q[1] <= re_q;
    code_a[1] <= re_code_a;
    code_b[1] <= re_code_b;
    for (int s = 2; s <= 3; s++) begin
      mantissa_i[s] <= mantissa_i[s - 1];
      mantissa_q[s] <= mantissa_q[s - 1];
      code_a[s] <= code_a[s - 1];
      code_b[s] <= code_b[s - 1];
    end
  end

  // pass fields
  always_ff @(posedge clk) begin
    if (re_valid && re_pass_first) begin
      comb <= pass_comb;
      phase_base <= pass_phase_base;
      phase_step <= pass_phase_step;
    end
  end

  // phase ramps shared by the lags, lag l adds l x phase_slope to phase_origin
  always_ff @(posedge clk) begin
    phase_origin <= ramp(phase_origin, phase_base, valid[1] && symbol_first, koff, comb, valid[1]);
    phase_slope <= ramp(phase_slope, phase_step, valid[1] && symbol_first, koff, comb, valid[1]);
  end

  // The header is not copied at the pass end. It stays put until the last
  // beat of its pass has left, because end_ready holds back the next pass end.
  always_ff @(posedge clk) begin
    if (re_valid && re_pass_last) begin
      beat_header <= {pass_parity, pass_number, pass_incomplete, pass_damaged, pass_last_pass, pass_job};
    end
  end

  // descrambling, zero in bubbles so the lags need no enables
  assign term_i = code_a[3] ? -9'(mantissa_i[3]) : 9'(mantissa_i[3]);
  assign term_q = code_b[3] ? -9'(mantissa_q[3]) : 9'(mantissa_q[3]);
  assign cross_i = code_b[3] ? -9'(mantissa_i[3]) : 9'(mantissa_i[3]);
  assign cross_q = code_a[3] ? -9'(mantissa_q[3]) : 9'(mantissa_q[3]);

  always_ff @(posedge clk) begin
    data_i <= valid[3] ? term_i + term_q : 9'sd0;
    data_q <= valid[3] ? cross_q - cross_i : 9'sd0;
  end

  // lags
  assign lag_enable = |valid[6:2];

  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    pme_clock_gate u_gate (
      .clk(clk),
      .enable(lag_enable),
      .test_enable(test_enable),
      .gated_clk(lag_clk[l])
    );

    pme_slice_lag #(
      .LAG(l)
    ) u_lag (
      .clk(lag_clk[l]),
      .phase_origin(phase_origin),
      .phase_slope(phase_slope),
      .data_i(data_i),
      .data_q(data_q),
      .exponent(exponent[6]),
      .pass_first(valid[6] && first[6]),
      .sum_i(sum_i[l]),
      .sum_q(sum_q[l])
    );
  end

  // power unit
  pme_clock_gate u_power_gate (
    .clk(clk),
    .enable(power_enable),
    .test_enable(test_enable),
    .gated_clk(power_clk)
  );

  pme_slice_power #(
    .LAGS(LAGS)
  ) u_power (
    .clk(clk),
    .gated_clk(power_clk),
    .reset(reset),
    .parity(parity),
    .pass_end(re_valid && re_pass_last),
    .copy(valid[7] && last[7]),
    .sum_i(sum_i),
    .sum_q(sum_q),
    .beat_header(beat_header),
    .lag_ready_q(lag_ready_q),
    .gate_enable(power_enable),
    .end_ready(end_ready),
    .lag_data_q(lag_data_q),
    .lag_valid_q(lag_valid_q)
  );

  pass_end_when_ready: assert property (@(posedge clk) disable iff (reset) !(re_valid && re_pass_last) || end_ready);
  pass_starts_symbol: assert property (@(posedge clk) disable iff (reset) !(re_valid && re_pass_first) || re_symbol_first);

endmodule
