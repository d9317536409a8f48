module pme_slice_tb;
  import pme_pkg::*;

  localparam int NC = 1600;

  typedef struct {
    int window;
    int offset;
    int res;
    int symbols;
    int comb;
    int comb_offset;
    int comb_index;
    int job;
    int last_pass;
    int parity;
    int identity;
    int slot;
    int first_symbol;
    int first_index;
    int number;
    int phase_base;
    int phase_step;
  } pass_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cap_data = '0;
  logic        cap_valid = 1'b0;
  logic [47:0] job_data = '0;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [63:0] lag_data;
  logic        lag_valid;
  logic        lag_ready = 1'b1;
  logic [3:0]  scan_out;

  pme_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cap_data  (cap_data),
    .cap_valid (cap_valid),
    .job_data  (job_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .lag_data  (lag_data),
    .lag_valid (lag_valid),
    .lag_ready (lag_ready),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // model of the window table and the ring
  int          window_state [WINDOWS];
  int          window_base [WINDOWS];
  int          window_length [WINDOWS];
  bit          window_damaged [WINDOWS];
  logic [31:0] window_res [WINDOWS][$];
  logic [119:0] ring [RING_WORDS];
  int          capture_window = -1;
  int          dropped_words = 0;

  function automatic logic [59:0] make_group(input logic [31:0] group_res [4]);
    logic [59:0] group;
    int exponent;
    exponent = 9;
    for (int e = 9; e >= 0; e--) begin
      bit fits;
      fits = 1'b1;
      for (int j = 0; j < 4; j++) begin
        int value_i;
        int value_q;
        value_i = int'($signed(group_res[j][31:16])) >>> e;
        value_q = int'($signed(group_res[j][15:0])) >>> e;
        if (value_i < -64 || value_i > 63 || value_q < -64 || value_q > 63) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        exponent = e;
      end
    end
    group = '0;
    group[59:56] = 4'(exponent);
    for (int j = 0; j < 4; j++) begin
      group[14*j+7 +: 7] = 7'($signed(group_res[j][31:16]) >>> exponent);
      group[14*j +: 7] = 7'($signed(group_res[j][15:0]) >>> exponent);
    end
    return group;
  endfunction

  // word k of window w from its captured REs, zero padded
  task automatic write_word(input int w, input int k);
    logic [31:0] group_res [4];
    logic [59:0] low;
    logic [59:0] high;
    int address;
    bit drop;
    for (int j = 0; j < 4; j++) begin
      group_res[j] = (8*k + j < window_res[w].size()) ? window_res[w][8*k + j] : 32'd0;
    end
    low = make_group(group_res);
    for (int j = 0; j < 4; j++) begin
      group_res[j] = (8*k + 4 + j < window_res[w].size()) ? window_res[w][8*k + 4 + j] : 32'd0;
    end
    high = make_group(group_res);
    address = (window_base[w] + k) % RING_WORDS;
    drop = 1'b0;
    for (int h = 0; h < WINDOWS; h++) begin
      if (h != w && window_state[h] == 2 && ((address - window_base[h] + RING_WORDS) % RING_WORDS) < window_length[h]) begin
        drop = 1'b1;
      end
    end
    if (drop) begin
      window_damaged[w] = 1'b1;
      dropped_words++;
    end else begin
      ring[address] = {high, low};
    end
  endtask

  task automatic model_capture(input logic [31:0] data);
    int w;
    w = capture_window;
    if (w < 0) begin
      return;
    end
    if (window_res[w].size() == RING_RES) begin
      window_damaged[w] = 1'b1;
      return;
    end
    window_res[w].push_back(data);
    if (window_res[w].size() % 8 == 0) begin
      write_word(w, window_res[w].size() / 8 - 1);
    end
  endtask

  // job channel with a ready latency of two
  logic [47:0] beats [$];
  logic        ready_last = 1'b0;
  logic        ready_before = 1'b0;
  int          low_ready_cycles = 0;

  always @(negedge clk) begin
    if (rst_n && beats.size() != 0 && ready_before) begin
      job_valid <= 1'b1;
      job_data <= beats.pop_front();
    end else begin
      job_valid <= 1'b0;
    end
    ready_before <= ready_last;
    ready_last <= job_ready;
    if (rst_n && cycle > 4 && !job_ready) begin
      low_ready_cycles++;
    end
  end

  task automatic send_open(input int w, input int base);
    beats.push_back({BEAT_OPEN, 2'(w), 10'(base), 32'd0});
    window_state[w] = 1;
    window_base[w] = base;
    window_damaged[w] = 1'b0;
    window_res[w].delete();
    capture_window = w;
  endtask

  task automatic send_close(input int w, input bit damaged);
    int count;
    count = window_res[w].size();
    if (count % 8 != 0) begin
      write_word(w, count / 8);
    end
    beats.push_back({BEAT_CLOSE, 2'(w), 14'(count), damaged, 27'd0});
    window_state[w] = 2;
    window_length[w] = (count + 7) / 8;
    window_damaged[w] = window_damaged[w] | damaged;
    capture_window = -1;
  endtask

  task automatic send_release(input int w);
    beats.push_back({BEAT_RELEASE, 2'(w), 42'd0});
    window_state[w] = 0;
  endtask

  pass_t issued [$];

  task automatic send_pass(input pass_t p);
    beats.push_back({BEAT_PASS0, 2'(p.window), 13'(p.offset), 12'(p.res), 4'(p.symbols), 1'(p.comb),
                     2'(p.comb_offset), 2'(p.comb_index), 4'(p.job), 1'(p.last_pass), 1'(p.parity), 2'd0});
    beats.push_back({BEAT_PASS1, 12'(p.identity), 8'(p.slot), 4'(p.first_symbol), 12'(p.first_index), 8'(p.number)});
    beats.push_back({BEAT_PASS2, 16'(p.phase_base), 16'(p.phase_step), 12'd0});
    issued.push_back(p);
  endtask

  task automatic wait_channel();
    while (beats.size() != 0) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
  endtask

  // capture lane, an entry with bit 32 clear is an idle cycle
  logic [32:0] lane [$];

  always @(negedge clk) begin
    if (lane.size() != 0) begin
      logic [32:0] entry;
      entry = lane.pop_front();
      cap_valid <= entry[32];
      cap_data <= entry[31:0];
      if (entry[32]) begin
        model_capture(entry[31:0]);
      end
    end else begin
      cap_valid <= 1'b0;
    end
  end

  function automatic logic [31:0] random_re(input int index);
    int shift;
    logic [15:0] value_i;
    logic [15:0] value_q;
    shift = (index / 4) % 11;
    value_i = 16'($urandom) >>> shift;
    value_q = 16'($urandom) >>> shift;
    return {value_i, value_q};
  endfunction

  task automatic capture(input int count, input int gap_every);
    for (int i = 0; i < count; i++) begin
      lane.push_back({1'b1, random_re(i)});
      if (gap_every != 0 && i % gap_every == gap_every - 1) begin
        lane.push_back(33'd0);
        lane.push_back(33'd0);
      end
    end
  endtask

  task automatic wait_lane();
    while (lane.size() != 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  // reference of the correlator, straight from the formulas
  function automatic int sine(input int k);
    real value;
    value = 511.0 * $sin(2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0);
    return (value < 0.0) ? -int'($floor(-value + 0.5)) : int'($floor(value + 0.5));
  endfunction

  function automatic longint unsigned c_init(input pass_t p, input int s);
    longint unsigned value;
    longint unsigned l;
    l = longint'(p.first_symbol + s);
    value = (longint'(p.identity / 1024) << 22)
            + ((longint'(14 * p.slot) + l + 1) * longint'(2 * (p.identity % 1024) + 1) << 10)
            + longint'(p.identity % 1024);
    return value % (64'd1 << 31);
  endfunction

  task automatic gold(input longint unsigned init, input int count, output bit sequence_bits []);
    bit x1 [];
    bit x2 [];
    x1 = new[NC + count + 31];
    x2 = new[NC + count + 31];
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = init[i];
    end
    for (int n = 0; n < NC + count; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    sequence_bits = new[count];
    for (int n = 0; n < count; n++) begin
      sequence_bits[n] = x1[n + NC] ^ x2[n + NC];
    end
  endtask

  function automatic int koff(input pass_t p, input int s);
    int q;
    int pattern;
    q = p.comb_index + s;
    if (p.comb != 0) begin
      case (q % 4)
        0: pattern = 0;
        1: pattern = 2;
        2: pattern = 1;
        default: pattern = 3;
      endcase
      return (p.comb_offset + pattern) % 4;
    end
    return (p.comb_offset + q % 2) % 2;
  endfunction

  task automatic expect_pass(input pass_t p, output longint unsigned power [LAGS], output bit incomplete);
    longint acc_i [LAGS];
    longint acc_q [LAGS];
    int total;
    int start;
    int first_word;
    int words;
    bit sequence_bits [];
    total = p.symbols * p.res;
    start = (window_base[p.window] * 8 + p.offset) % RING_RES;
    first_word = start / 8;
    words = (start % 8 + total + 7) / 8;
    incomplete = 1'b0;
    for (int k = 0; k < words; k++) begin
      int offset;
      offset = (first_word + k - window_base[p.window] + 2 * RING_WORDS) % RING_WORDS;
      if (window_state[p.window] != 1 && offset >= window_length[p.window]) begin
        incomplete = 1'b1;
      end
    end
    for (int l = 0; l < LAGS; l++) begin
      acc_i[l] = 0;
      acc_q[l] = 0;
    end
    for (int s = 0; s < p.symbols; s++) begin
      gold(c_init(p, s), 2 * (p.first_index + p.res), sequence_bits);
      for (int n = 0; n < p.res; n++) begin
        int address;
        logic [119:0] word;
        logic [59:0] group;
        int mantissa_i;
        int mantissa_q;
        int exponent;
        int sign_a;
        int sign_b;
        int data_i;
        int data_q;
        address = (start + s * p.res + n) % RING_RES;
        word = ring[address / 8];
        group = (address % 8 >= 4) ? word[119:60] : word[59:0];
        mantissa_i = int'($signed(group[14*(address%4)+7 +: 7]));
        mantissa_q = int'($signed(group[14*(address%4) +: 7]));
        exponent = int'(group[59:56]);
        sign_a = sequence_bits[2 * (p.first_index + n)] ? -1 : 1;
        sign_b = sequence_bits[2 * (p.first_index + n) + 1] ? -1 : 1;
        data_i = sign_a * mantissa_i + sign_b * mantissa_q;
        data_q = sign_a * mantissa_q - sign_b * mantissa_i;
        for (int l = 0; l < LAGS; l++) begin
          int theta;
          int phi;
          int k;
          longint rotated_i;
          longint rotated_q;
          theta = (p.phase_base + l * p.phase_step) % 65536;
          phi = int'((longint'(koff(p, s) + (p.comb != 0 ? 4 : 2) * n) * longint'(theta)) % 65536);
          k = phi >> 6;
          rotated_i = longint'(data_i) * sine((k + 256) % 1024) - longint'(data_q) * sine(k);
          rotated_q = longint'(data_i) * sine(k) + longint'(data_q) * sine((k + 256) % 1024);
          acc_i[l] += rotated_i <<< exponent;
          acc_q[l] += rotated_q <<< exponent;
        end
      end
    end
    for (int l = 0; l < LAGS; l++) begin
      longint high_i;
      longint high_q;
      high_i = acc_i[l] >>> 16;
      high_q = acc_q[l] >>> 16;
      power[l] = longint'((high_i * high_i + high_q * high_q) >> 4) & ((64'd1 << 44) - 1);
    end
  endtask

  // lag beats, checked against the issue order
  logic            lag_ready_at [int];
  int              beat_lag = 0;
  int              finished = 0;
  longint unsigned expected_power [LAGS];
  bit              expected_incomplete;
  bit              expected_damaged;
  int              last_beat_cycle [$];

  always @(posedge clk) begin
    if (rst_n && lag_valid) begin
      if (!lag_ready_at.exists(cycle - 2) || !lag_ready_at[cycle - 2]) begin
        fail("lag_valid without lag_ready two cycles before");
      end
      if (issued.size() == 0) begin
        fail("lag beat with no pass outstanding");
      end else begin
        pass_t p;
        p = issued[0];
        if (beat_lag == 0) begin
          expect_pass(p, expected_power, expected_incomplete);
          expected_damaged = window_damaged[p.window];
        end
        if (lag_data[46:44] != 3'(beat_lag)) begin
          fail($sformatf("pass %0d lag %0d arrived as lag %0d", p.number, beat_lag, lag_data[46:44]));
        end
        if (lag_data[47] != (beat_lag == LAGS - 1)) begin
          fail($sformatf("pass %0d lag %0d last-lag bit %0d", p.number, beat_lag, lag_data[47]));
        end
        if (lag_data[51:48] != 4'(p.job) || lag_data[52] != 1'(p.last_pass) || lag_data[62:55] != 8'(p.number)
            || lag_data[63] != 1'(p.parity)) begin
          fail($sformatf("pass %0d lag %0d header %h", p.number, beat_lag, lag_data[63:44]));
        end
        if (lag_data[53] != expected_damaged) begin
          fail($sformatf("pass %0d damaged %0d, expected %0d", p.number, lag_data[53], expected_damaged));
        end
        if (lag_data[54] != expected_incomplete) begin
          fail($sformatf("pass %0d incomplete %0d, expected %0d", p.number, lag_data[54], expected_incomplete));
        end
        if (lag_data[43:0] != 44'(expected_power[beat_lag])) begin
          fail($sformatf("pass %0d lag %0d power %0d, expected %0d", p.number, beat_lag, lag_data[43:0],
                         expected_power[beat_lag]));
        end
        if (beat_lag == LAGS - 1) begin
          $display("pass %0d done at cycle %0d: damaged %0d incomplete %0d power[0] %0d", p.number, cycle,
                   lag_data[53], lag_data[54], lag_data[43:0]);
          void'(issued.pop_front());
          last_beat_cycle.push_back(cycle);
          finished++;
          beat_lag = 0;
        end else begin
          beat_lag++;
        end
      end
    end
  end

  // RE stream probes: chaining and descrambler jumps
  int last_re_cycle [$];
  int first_re_cycle [$];
  int jump_start = -1;
  int jump_cycles [$];
  int conflict_pushes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.re_valid && dut.re_pass_first) begin
        first_re_cycle.push_back(cycle);
      end
      if (dut.re_valid && dut.re_pass_last) begin
        last_re_cycle.push_back(cycle);
      end
      if (dut.descrambler_start) begin
        jump_start = cycle;
      end
      if (dut.pass_push && dut.u_replay.queued_valid && dut.u_replay.move_up) begin
        conflict_pushes++;
      end
      if (dut.u_descrambler.phase == 2'd3 && dut.u_descrambler.steps_left == 14'd0) begin
        jump_cycles.push_back(cycle + 1 - jump_start);
      end
    end
  end

  task automatic wait_passes();
    int timeout;
    timeout = 0;
    while (issued.size() != 0 && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (issued.size() != 0) begin
      fail($sformatf("%0d passes still outstanding", issued.size()));
    end
  endtask

  function automatic pass_t make_pass(input int window, input int offset, input int res, input int symbols, input int number);
    pass_t p;
    p.window = window;
    p.offset = offset;
    p.res = res;
    p.symbols = symbols;
    p.comb = number % 2;
    p.comb_offset = (number * 3) % 4;
    p.comb_index = number % 4;
    p.job = number % 16;
    p.last_pass = number % 3 == 0;
    p.parity = number % 2;
    p.identity = (number * 977 + 123) % 4096;
    p.slot = (number * 37) % 256;
    p.first_symbol = number % 14;
    p.first_index = (number * 211) % 4096;
    p.number = number;
    p.phase_base = (number * 9001) % 65536;
    p.phase_step = (number * 1777 + 300) % 65536;
    return p;
  endfunction

  int random_lag_ready = 0;

  always @(negedge clk) begin
    logic ready;
    ready = (random_lag_ready == 0) || (($urandom % 4) != 0);
    lag_ready <= ready;
    lag_ready_at[cycle] = ready;
  end

  initial begin
    pass_t p;
    int low_before;
    int finished_before;

    for (int a = 0; a < RING_WORDS; a++) begin
      ring[a] = '0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      window_state[w] = 0;
      window_damaged[w] = 1'b0;
    end

    repeat (5) @(posedge clk);
    if (job_ready !== 1'b0 || lag_valid !== 1'b0) begin
      fail("job_ready or lag_valid high in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (job_ready !== 1'b1) begin
      fail("job_ready not high after reset");
    end

    // capture, close with a partial word, two passes back to back
    send_open(0, 0);
    wait_channel();
    capture(300, 0);
    wait_lane();
    send_close(0, 1'b0);
    p = make_pass(0, 5, 70, 4, 0);
    p.first_index = 17;
    send_pass(p);
    p = make_pass(0, 0, 37, 8, 1);
    p.first_index = 4095;
    send_pass(p);
    wait_passes();
    $display("job_ready low for %0d cycles after two passes into an empty slice", low_ready_cycles);

    // a pass that starts before its window is captured waits for each word
    send_open(1, 38);
    send_pass(make_pass(1, 0, 50, 5, 2));
    send_pass(make_pass(1, 180, 40, 2, 12));
    wait_channel();
    capture(260, 3);
    wait_lane();
    send_close(1, 1'b0);
    wait_passes();

    // reads at and beyond the closed length do not wait and mark the pass incomplete
    send_pass(make_pass(1, 200, 40, 3, 3));
    wait_passes();

    // a capture that wraps onto a held window drops its words
    random_lag_ready = 1;
    send_open(2, 1000);
    wait_channel();
    capture(400, 0);
    wait_lane();
    send_close(2, 1'b0);
    wait_channel();
    if (dropped_words == 0 || !window_damaged[2]) begin
      fail("drop case did not reach the held window");
    end
    send_pass(make_pass(0, 0, 150, 2, 4));
    send_pass(make_pass(2, 3, 100, 3, 5));
    wait_passes();
    if (last_re_cycle.size() < 7 || first_re_cycle.size() < 7 || first_re_cycle[6] != last_re_cycle[5] + 1) begin
      fail("chained passes left a bubble");
    end

    // a third PASS behind a running and a queued one lowers job_ready and waits
    low_before = low_ready_cycles;
    send_pass(make_pass(2, 0, 130, 3, 6));
    send_pass(make_pass(0, 40, 60, 2, 7));
    send_pass(make_pass(0, 16, 90, 2, 8));
    send_release(1);
    wait_passes();
    $display("job_ready low for %0d cycles behind a full queued slot", low_ready_cycles - low_before);
    if (low_ready_cycles == low_before) begin
      fail("job_ready never fell for a PASS behind a full queued slot");
    end
    if (conflict_pushes == 0) begin
      fail("no PASS was queued in the cycle its slot emptied");
    end
    if (dut.u_buffer.state[1] != 2'd0) begin
      fail("RELEASE behind the waiting PASS was lost");
    end

    // a full window of 8,192 REs, three more are dropped
    random_lag_ready = 0;
    send_release(0);
    send_release(2);
    send_open(3, 71);
    wait_channel();
    capture(8195, 0);
    wait_lane();
    send_close(3, 1'b0);
    send_pass(make_pass(3, 8092, 100, 1, 9));
    send_pass(make_pass(3, 0, 64, 1, 10));
    wait_passes();

    // two passes of four comb-2 symbols of a 100 MHz carrier, back to back
    first_re_cycle.delete();
    last_re_cycle.delete();
    last_beat_cycle.delete();
    p = make_pass(3, 0, 1638, 4, 13);
    p.comb = 0;
    send_pass(p);
    p = make_pass(3, 100, 1638, 4, 14);
    p.comb = 0;
    send_pass(p);
    wait_passes();
    if (first_re_cycle.size() != 2 || first_re_cycle[1] != last_re_cycle[0] + 1) begin
      fail("full-size passes left a bubble");
    end
    if (last_beat_cycle.size() != 2 || last_beat_cycle[1] - last_beat_cycle[0] > 6700) begin
      fail("full-size pass took longer than 6,700 cycles");
    end else begin
      $display("full-size pass: %0d cycles between last lag beats", last_beat_cycle[1] - last_beat_cycle[0]);
    end

    // a pass longer than the ring, incomplete in its middle words only
    send_release(3);
    send_open(0, 7);
    wait_channel();
    capture(100, 0);
    wait_lane();
    send_close(0, 1'b0);
    send_pass(make_pass(0, 0, 1176, 7, 11));
    wait_passes();

    // reset in the middle of a capture and a waiting pass, then new traffic at once
    send_release(0);
    send_open(1, 50);
    send_pass(make_pass(1, 0, 50, 3, 15));
    wait_channel();
    capture(200, 2);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    lane.delete();
    beats.delete();
    issued.delete();
    beat_lag = 0;
    capture_window = -1;
    for (int w = 0; w < WINDOWS; w++) begin
      window_state[w] = 0;
    end
    // rst_n and job_ready each pass a register
    repeat (2) @(negedge clk);
    repeat (3) begin
      @(negedge clk);
      if (job_ready !== 1'b0 || lag_valid !== 1'b0) begin
        fail("job_ready or lag_valid high in reset");
      end
    end
    rst_n = 1'b1;
    capture(3, 0);
    wait_lane();
    send_open(2, 100);
    wait_channel();
    capture(64, 0);
    wait_lane();
    send_close(2, 1'b0);
    send_pass(make_pass(2, 2, 31, 2, 16));
    wait_passes();
    low_before = low_ready_cycles;
    finished_before = finished;

    repeat (50) @(posedge clk);
    if (low_ready_cycles != low_before) begin
      fail("job_ready fell without a reason");
    end
    if (finished != 16) begin
      fail($sformatf("%0d passes finished, expected 16", finished));
    end
    if (jump_cycles.size() != 0) begin
      int longest;
      int shortest;
      longest = 0;
      shortest = 1000;
      foreach (jump_cycles[i]) begin
        longest = (jump_cycles[i] > longest) ? jump_cycles[i] : longest;
        shortest = (jump_cycles[i] < shortest) ? jump_cycles[i] : shortest;
      end
      $display("descrambler jumps: %0d, %0d to %0d cycles", jump_cycles.size(), shortest, longest);
    end
    $display("dropped words %0d, job_ready low for %0d cycles", dropped_words, low_ready_cycles);
    if (errors == 0) begin
      $display("PASS pme_slice unit bench");
    end else begin
      $display("FAIL pme_slice unit bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL pme_slice unit bench: time-out");
    $finish;
  end

endmodule
