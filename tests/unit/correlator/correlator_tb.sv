module correlator_tb;

  localparam int LAGS = pme_pkg::LAGS;

  typedef struct {
    int mantissa_i;
    int mantissa_q;
    int exponent;
    bit code_a;
    bit code_b;
    bit symbol_first;
    int koff;
    int number;
  } re_t;

  typedef struct {
    bit        comb;
    bit [15:0] phase_base;
    bit [15:0] phase_step;
    bit [3:0]  job;
    bit [7:0]  number;
    bit        last_pass;
    bit        parity;
    bit        damaged;
    bit        incomplete;
    re_t       res[$];
  } pass_t;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        parity = 1'b0;
  logic        re_valid = 1'b0;
  logic [6:0]  re_i = '0;
  logic [6:0]  re_q = '0;
  logic [3:0]  re_exponent = '0;
  logic        re_code_a = 1'b0;
  logic        re_code_b = 1'b0;
  logic        re_symbol_first = 1'b0;
  logic [1:0]  re_koff = '0;
  logic        re_pass_first = 1'b0;
  logic        re_pass_last = 1'b0;
  logic        pass_comb = 1'b0;
  logic [15:0] pass_phase_base = '0;
  logic [15:0] pass_phase_step = '0;
  logic [3:0]  pass_job = '0;
  logic [7:0]  pass_number = '0;
  logic        pass_last_pass = 1'b0;
  logic        pass_parity = 1'b0;
  logic        pass_damaged = 1'b0;
  logic        pass_incomplete = 1'b0;
  logic        end_ready;
  logic        lag_ready = 1'b0;
  logic        lag_ready_q;
  logic [63:0] lag_data_q;
  logic        lag_valid_q;

  pme_slice_correlator dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .parity(parity),
    .re_valid(re_valid),
    .re_i(re_i),
    .re_q(re_q),
    .re_exponent(re_exponent),
    .re_code_a(re_code_a),
    .re_code_b(re_code_b),
    .re_symbol_first(re_symbol_first),
    .re_koff(re_koff),
    .re_pass_first(re_pass_first),
    .re_pass_last(re_pass_last),
    .pass_comb(pass_comb),
    .pass_phase_base(pass_phase_base),
    .pass_phase_step(pass_phase_step),
    .pass_job(pass_job),
    .pass_number(pass_number),
    .pass_last_pass(pass_last_pass),
    .pass_parity(pass_parity),
    .pass_damaged(pass_damaged),
    .pass_incomplete(pass_incomplete),
    .end_ready(end_ready),
    .lag_ready_q(lag_ready_q),
    .lag_data_q(lag_data_q),
    .lag_valid_q(lag_valid_q)
  );

  always #1 clk = ~clk;

  // the slice registers lag_ready once and counts parity from reset release
  always_ff @(posedge clk) begin
    lag_ready_q <= reset ? 1'b0 : lag_ready;
    parity <= reset ? 1'b0 : !parity;
  end

  // reference model
  function automatic int sine_value(int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0;
    return int'(511.0 * $sin(angle));
  endfunction

  function automatic longint wrap40(longint value);
    longint field;
    field = value & 64'hff_ffff_ffff;
    if (field[39]) begin
      field = field - (64'sd1 <<< 40);
    end
    return field;
  endfunction

  bit [63:0] expected[$];
  int        pass_count = 0;
  int        beat_count = 0;
  int        stall_count = 0;
  int        parity_wait_count = 0;

  function automatic void predict(pass_t pass);
    longint sum_i [LAGS];
    longint sum_q [LAGS];
    for (int l = 0; l < LAGS; l++) begin
      sum_i[l] = 0;
      sum_q[l] = 0;
    end
    foreach (pass.res[r]) begin
      re_t re;
      int sa;
      int sb;
      int data_i;
      int data_q;
      re = pass.res[r];
      sa = re.code_a ? -1 : 1;
      sb = re.code_b ? -1 : 1;
      data_i = sa * re.mantissa_i + sb * re.mantissa_q;
      data_q = sa * re.mantissa_q - sb * re.mantissa_i;
      for (int l = 0; l < LAGS; l++) begin
        int theta;
        int phi;
        int k;
        int cosine;
        int sine;
        longint rotated_i;
        longint rotated_q;
        theta = (int'(pass.phase_base) + l * int'(pass.phase_step)) % 65536;
        phi = int'((longint'(re.koff) + longint'(pass.comb ? 4 : 2) * longint'(re.number)) * longint'(theta) % 64'sd65536);
        k = phi / 64;
        cosine = sine_value((k + 256) % 1024);
        sine = sine_value(k);
        rotated_i = longint'(data_i * cosine - data_q * sine);
        rotated_q = longint'(data_i * sine + data_q * cosine);
        sum_i[l] = sum_i[l] + rotated_i * (64'sd1 <<< re.exponent);
        sum_q[l] = sum_q[l] + rotated_q * (64'sd1 <<< re.exponent);
      end
    end
    for (int l = 0; l < LAGS; l++) begin
      longint high_i;
      longint high_q;
      bit [43:0] power;
      high_i = wrap40(sum_i[l]) >>> 16;
      high_q = wrap40(sum_q[l]) >>> 16;
      power = 44'((high_i * high_i + high_q * high_q) >> 4);
      expected.push_back({pass.parity, pass.number, pass.incomplete, pass.damaged, pass.last_pass, pass.job,
                          l == LAGS - 1, 3'(l), power});
    end
  endfunction

  // stimulus
  int bubble_percent = 10;
  int ready_percent = 100;

  // a coherent pass has no phase ramp and constant codes, so its sums grow past 40 bits
  function automatic pass_t random_pass(int symbols, int res_per_symbol, bit extreme, bit coherent = 1'b0);
    pass_t pass;
    pass.comb = 1'($urandom_range(1));
    pass.phase_base = coherent ? 16'd0 : 16'($urandom);
    pass.phase_step = coherent ? 16'd0 : 16'($urandom);
    pass.job = 4'($urandom);
    pass.number = 8'($urandom);
    pass.last_pass = 1'($urandom_range(1));
    pass.parity = 1'($urandom_range(1));
    pass.damaged = 1'($urandom_range(1));
    pass.incomplete = 1'($urandom_range(1));
    for (int s = 0; s < symbols; s++) begin
      int koff;
      koff = pass.comb ? $urandom_range(3) : $urandom_range(1);
      for (int n = 0; n < res_per_symbol; n++) begin
        re_t re;
        if (extreme) begin
          re.mantissa_i = -64;
          re.mantissa_q = -64;
          re.exponent = 9;
        end else begin
          re.mantissa_i = $urandom_range(127) - 64;
          re.mantissa_q = $urandom_range(127) - 64;
          re.exponent = $urandom_range(9);
        end
        re.code_a = coherent ? 1'b0 : 1'($urandom_range(1));
        re.code_b = coherent ? 1'b0 : 1'($urandom_range(1));
        re.symbol_first = n == 0;
        re.koff = koff;
        re.number = n;
        pass.res.push_back(re);
      end
    end
    return pass;
  endfunction

  task automatic send(pass_t pass);
    foreach (pass.res[r]) begin
      bit last;
      last = r == pass.res.size() - 1;
      @(negedge clk);
      while ($urandom_range(99) < bubble_percent || (last && !end_ready)) begin
        re_valid = 1'b0;
        re_pass_first = 1'($urandom_range(1));
        re_pass_last = 1'($urandom_range(1));
        re_symbol_first = 1'($urandom_range(1));
        re_i = 7'($urandom);
        re_q = 7'($urandom);
        re_exponent = 4'($urandom_range(9));
        @(negedge clk);
      end
      re_valid = 1'b1;
      re_i = 7'(pass.res[r].mantissa_i);
      re_q = 7'(pass.res[r].mantissa_q);
      re_exponent = 4'(pass.res[r].exponent);
      re_code_a = pass.res[r].code_a;
      re_code_b = pass.res[r].code_b;
      re_symbol_first = pass.res[r].symbol_first;
      re_koff = 2'(pass.res[r].koff);
      re_pass_first = r == 0;
      re_pass_last = last;
      pass_comb = r == 0 ? pass.comb : 1'($urandom_range(1));
      pass_phase_base = r == 0 ? pass.phase_base : 16'($urandom);
      pass_phase_step = r == 0 ? pass.phase_step : 16'($urandom);
      pass_job = last ? pass.job : 4'($urandom);
      pass_number = last ? pass.number : 8'($urandom);
      pass_last_pass = last ? pass.last_pass : 1'($urandom_range(1));
      pass_parity = last ? pass.parity : 1'($urandom_range(1));
      pass_damaged = last ? pass.damaged : 1'($urandom_range(1));
      pass_incomplete = last ? pass.incomplete : 1'($urandom_range(1));
      if (last) begin
        predict(pass);
        pass_count++;
      end
    end
    @(negedge clk);
    re_valid = 1'b0;
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "beats missing: %0d expected beats never arrived", expected.size());
      end
    end
  endtask

  // lag ready, driven at the negative edge like a register output
  always @(negedge clk) begin
    lag_ready <= !reset && $urandom_range(99) < ready_percent;
  end

  // output checks
  logic [1:0] ready_history = '0;

  always @(posedge clk) begin
    if (!reset) begin
      if (lag_valid_q) begin
        bit [63:0] want;
        if (!ready_history[1]) begin
          $fatal(1, "lag_valid without lag_ready two cycles before");
        end
        if (expected.size() == 0) begin
          $fatal(1, "unexpected beat %h", lag_data_q);
        end
        want = expected.pop_front();
        if (lag_data_q !== want) begin
          $fatal(1, "beat %0d: got %h, expected %h (lag %0d power got %0d expected %0d)",
                 beat_count, lag_data_q, want, want[46:44], lag_data_q[43:0], want[43:0]);
        end
        if (lag_data_q[47] && parity !== lag_data_q[63]) begin
          $fatal(1, "last lag beat presented in a cycle of parity %0b for carrier %0b", parity, lag_data_q[63]);
        end
        beat_count++;
      end
      if (!lag_ready_q && dut.u_power.beat_due) begin
        stall_count++;
      end
      if (lag_ready_q && dut.u_power.beat_due && !dut.u_power.advance) begin
        parity_wait_count++;
      end
    end
    ready_history <= {ready_history[0], lag_ready};
  end

  initial begin
    #20000000;
    $fatal(1, "time-out");
  end

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // short passes, no backpressure
    bubble_percent = 10;
    ready_percent = 100;
    for (int p = 0; p < 40; p++) begin
      send(random_pass($urandom_range(1, 4), $urandom_range(1, 12), 1'b0));
    end
    drain();
    $display("short passes: %0d passes, %0d beats", pass_count, beat_count);

    // one-RE passes back to back
    bubble_percent = 0;
    for (int p = 0; p < 20; p++) begin
      send(random_pass(1, 1, 1'b0));
    end
    drain();
    $display("single-RE passes: %0d passes, %0d beats", pass_count, beat_count);

    // backpressure
    bubble_percent = 20;
    ready_percent = 30;
    for (int p = 0; p < 40; p++) begin
      send(random_pass($urandom_range(1, 3), $urandom_range(1, 20), 1'b0));
    end
    drain();
    $display("backpressure: %0d passes, %0d beats, %0d stalled cycles", pass_count, beat_count, stall_count);

    // long passes near full scale
    bubble_percent = 5;
    ready_percent = 80;
    send(random_pass(4, 1638, 1'b1));
    send(random_pass(2, 700, 1'b0));
    send(random_pass(4, 1024, 1'b1));
    send(random_pass(16, 1100, 1'b1, 1'b1));
    drain();
    $display("long passes: %0d passes, %0d beats", pass_count, beat_count);

    if (parity_wait_count == 0 || stall_count == 0) begin
      $fatal(1, "parity wait (%0d) or backpressure stall (%0d) never exercised", parity_wait_count, stall_count);
    end
    if (beat_count != pass_count * LAGS) begin
      $fatal(1, "%0d beats for %0d passes", beat_count, pass_count);
    end
    $display("PASS: %0d passes, %0d beats, %0d parity waits, %0d stalled cycles",
             pass_count, beat_count, parity_wait_count, stall_count);
    $finish;
  end

endmodule
