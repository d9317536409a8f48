module pme_slice_power #(
  parameter int LAGS = pme_pkg::LAGS
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset,
  input  logic                   parity,
  input  logic                   pass_end,
  input  logic                   copy,
  input  logic [LAGS-1:0][23:0]  sum_i,
  input  logic [LAGS-1:0][23:0]  sum_q,
  input  logic [15:0]            beat_header,
  input  logic                   lag_ready_q,
  output logic                   gate_enable,
  output logic                   end_ready,
  output logic [63:0]            lag_data_q,
  output logic                   lag_valid_q
);

  localparam int SLOTS = 2 * LAGS;
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [COUNT_WIDTH-1:0] remaining;
  logic                   partial_valid;
  logic                   partial_quadrature;
  logic                   square_valid;
  logic                   square_quadrature;
  logic [2:0]             lag_index;
  logic                   last_lag;
  logic                   parity_match;
  logic                   beat_due;
  logic                   advance;
  logic                   beat_issue;
  logic                   active;

  // rows of the squarer and their carry-save reduction, three rows into two
  localparam int ROWS = 24;
  localparam int LEVELS = 7;
  localparam int LEVEL_ROWS [LEVELS + 1] = '{24, 16, 11, 8, 6, 4, 3, 2};

  logic [SLOTS-1:0][23:0] holding;
  logic        operand_sign;
  logic [22:0] operand_magnitude;
  logic [46:0] tree [LEVELS + 1][ROWS];
  logic [46:0] square_sum;
  logic [46:0] square_carry;
  logic [46:0] square;
  logic [46:0] square_in_phase;
  logic [43:0] power;

  // beat control
  assign last_lag = lag_index == 3'(LAGS - 1);
  // a beat set up now is presented in the next cycle, of opposite parity
  assign parity_match = !parity == beat_header[15];
  assign beat_due = square_valid && square_quadrature;
  assign advance = !beat_due || (lag_ready_q && (!last_lag || parity_match));
  assign beat_issue = beat_due && advance;
  assign active = remaining != 0 || partial_valid || square_valid;

  // The pipeline below holds its contents only through its clock gate, so a
  // test enable raised during traffic repeats or loses beats.
  assign gate_enable = copy || (active && advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      partial_valid <= 1'b0;
      partial_quadrature <= 1'b0;
      square_valid <= 1'b0;
      square_quadrature <= 1'b0;
      lag_index <= 3'd0;
      lag_valid_q <= 1'b0;
      end_ready <= 1'b1;
    end else begin
      if (copy) begin
        remaining <= COUNT_WIDTH'(SLOTS);
      end else if (advance && remaining != 0) begin
        remaining <= remaining - 1'b1;
      end

      if (advance) begin
        partial_valid <= remaining != 0;
        partial_quadrature <= remaining[0];
        square_valid <= partial_valid;
        square_quadrature <= partial_quadrature;
      end

      if (copy) begin
        lag_index <= 3'd0;
      end else if (beat_issue) begin
        lag_index <= lag_index + 3'd1;
      end

      lag_valid_q <= beat_issue;

      if (pass_end) begin
        end_ready <= 1'b0;
      end else if (beat_issue && last_lag) begin
        end_ready <= 1'b1;
      end
    end
  end

  // holding chain, in phase and quadrature of lag 0 first
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < SLOTS - 1; j++) begin
      if (copy) begin
        holding[j] <= (j % 2 == 0) ? sum_i[j / 2] : sum_q[j / 2];
      end else begin
        holding[j] <= holding[j + 1];
      end
    end
    holding[SLOTS - 1] <= sum_q[LAGS - 1];
  end

  // squarer on the ones' complement, x^2 = m^2 + s (2 m + 1) with m = x ^ {24{s}}
  assign operand_sign = holding[0][23];
  assign operand_magnitude = holding[0][22:0] ^ {23{operand_sign}};

  always_comb begin
    tree = '{default: '{default: '0}};
    for (int i = 0; i < ROWS - 1; i++) begin
      tree[0][i] = operand_magnitude[i] ? 47'({operand_magnitude >> (i + 1), 2'b01}) << (2 * i) : 47'd0;
    end
    tree[0][ROWS - 1] = operand_sign ? 47'({operand_magnitude, 1'b1}) : 47'd0;

    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < LEVEL_ROWS[level] / 3; g++) begin
        tree[level + 1][2 * g] = tree[level][3 * g] ^ tree[level][3 * g + 1] ^ tree[level][3 * g + 2];
        tree[level + 1][2 * g + 1] = ((tree[level][3 * g] & tree[level][3 * g + 1])
                                     | (tree[level][3 * g] & tree[level][3 * g + 2])
                                     | (tree[level][3 * g + 1] & tree[level][3 * g + 2])) << 1;
      end
      for (int r = 3 * (LEVEL_ROWS[level] / 3); r < LEVEL_ROWS[level]; r++) begin
        tree[level + 1][r - LEVEL_ROWS[level] / 3] = tree[level][r];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    square_sum <= tree[LEVELS][0];
    square_carry <= tree[LEVELS][1];
  end

  always_ff @(posedge gated_clk) begin
    square <= square_sum + square_carry;
  end

  // power and beat
  assign power = 44'((48'(square_in_phase) + 48'(square)) >> 4);

  always_ff @(posedge gated_clk) begin
    square_in_phase <= square;
    lag_data_q <= {beat_header, last_lag, lag_index, power};
  end

  ready_latency: assert property (@(posedge clk) disable iff (reset) !beat_issue || lag_ready_q);
  last_beat_parity: assert property (@(posedge clk) disable iff (reset) !(beat_issue && last_lag) || parity_match);
  copy_when_idle: assert property (@(posedge clk) disable iff (reset) !copy || !active);
  copy_after_pass_end: assert property (@(posedge clk) disable iff (reset) !copy || !end_ready);

  // the combiner relies on this spacing
  beat_spacing: assert property (@(posedge clk) disable iff (reset) !(beat_issue && lag_valid_q));

endmodule
