`timescale 1ns / 1ps

module pme_top_unit_tb;

  import pme_pkg::*;
  import slice_stub_pkg::*;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic [255:0] ing_iq;
  logic [7:0] ing_valid;
  logic [1:0] ing_sym_start;
  logic [23:0] ing_re_index;
  logic [1:0] ing_slot;
  logic [1:0] ing_gap;
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  pme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .ing_iq(ing_iq),
    .ing_valid(ing_valid),
    .ing_sym_start(ing_sym_start),
    .ing_re_index(ing_re_index),
    .ing_slot(ing_slot),
    .ing_gap(ing_gap),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // aclk toggles on every rising clk edge, so its rising edges fall on every other one
  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      aclk = !aclk;
      #5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0d] FAIL %s", cycle, message);
    end
  endtask

  // AXI master, driven and sampled on the falling aclk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(negedge aclk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    while (!(awready && wready)) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      @(negedge aclk);
    end
    response = bresp;
    @(negedge aclk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge aclk);
    araddr = address;
    arvalid = 1'b1;
    while (!arready) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    arvalid = 1'b0;
    while (!rvalid) begin
      @(negedge aclk);
    end
    data = rdata;
    response = rresp;
    @(negedge aclk);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    check(response == 2'b00, $sformatf("write 0x%03x answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == expected_response, $sformatf("read 0x%03x answered %0d, expected %0d", address, response, expected_response));
    check((data & mask) == (expected & mask), $sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", address, data & mask, expected & mask));
  endtask

  function automatic logic [11:0] window_address(int window, int register);
    return 12'(32'h040 + 32'h10 * window + 4 * register);
  endfunction

  function automatic logic [11:0] job_address(int job, int register);
    return 12'(32'h100 + 32'h20 * job + 4 * register);
  endfunction

  // window programs used by the capture test
  typedef struct {
    int first_prb;
    int prbs;
    int comb;
    int comb_offset;
    int first_symbol;
    int symbols;
  } window_t;

  window_t windows [8];
  bit window_damaged [8];

  function automatic logic [31:0] window_word(window_t w);
    return 32'(w.first_prb) | (32'(w.prbs) << 9) | (32'(w.comb == 4) << 18) | (32'(w.comb_offset) << 19)
      | (32'(w.first_symbol) << 21) | (32'(w.symbols) << 25);
  endfunction

  // koff of symbol i of a window, from the comb patterns
  function automatic int koff(window_t w, int i);
    int pattern2 [2] = '{0, 1};
    int pattern4 [4] = '{0, 2, 1, 3};
    if (w.comb == 2) begin
      return (w.comb_offset + pattern2[i % 2]) % 2;
    end
    return (w.comb_offset + pattern4[i % 4]) % 4;
  endfunction

  // job programs
  typedef struct {
    int window;
    int carrier;
    int cell_number;
    int passes;
    int symbols;
    int comb;
    int comb_offset;
    int symbol_sequence;
    int first_symbol;
    int offset;
    int res;
    int identity;
    int slot;
    int first_index;
    int phase;
    int step;
    int deadline;
  } job_t;

  job_t jobs [16];

  task automatic program_job(int j, job_t p);
    jobs[j] = p;
    write_ok(job_address(j, 0), 32'(p.window) | (32'(p.carrier) << 2) | (32'(p.cell_number) << 3) | (32'(p.passes) << 7)
      | (32'(p.symbols) << 15) | (32'(p.comb) << 19) | (32'(p.comb_offset) << 20) | (32'(p.symbol_sequence) << 22)
      | (32'(p.first_symbol) << 24));
    write_ok(job_address(j, 1), 32'(p.offset) | (32'(p.res) << 13));
    write_ok(job_address(j, 2), 32'(p.identity) | (32'(p.slot) << 12) | (32'(p.first_index) << 20));
    write_ok(job_address(j, 3), 32'(p.phase) | (32'(p.step) << 16));
    write_ok(job_address(j, 4), 32'(p.deadline));
  endtask

  function automatic job_t default_job(int carrier, int window, int passes, int cell_number, int deadline);
    job_t p;
    p.window = window;
    p.carrier = carrier;
    p.cell_number = cell_number;
    p.passes = passes;
    p.symbols = 2;
    p.comb = 0;
    p.comb_offset = 1;
    p.symbol_sequence = 2;
    p.first_symbol = 3;
    p.offset = 5;
    p.res = 12;
    p.identity = 1234;
    p.slot = 7;
    p.first_index = 100;
    p.phase = 16'h1234;
    p.step = 16'h0456;
    p.deadline = deadline;
    return p;
  endfunction

  // ingress stream: 40 REs a symbol, 14 symbols a slot, one idle cycle after each symbol
  localparam int RES_PER_SYMBOL = 40;

  typedef struct {
    int cycle;
    logic [31:0] data;
  } capture_t;

  capture_t expected_capture [8][$];
  bit stream_on;
  int stream_symbol;
  int stream_slot;
  int stream_position;
  int first_symbol_cycle [8];
  bit [7:0] window_armed;
  int expected_count [8];

  task automatic drive_idle();
    ing_valid = '0;
    ing_sym_start = '0;
    ing_slot = '0;
  endtask

  // the bench's own gate model, for windows whose OPEN is taken before their first symbol
  function automatic bit gate_captures(int window, int symbol, int index);
    window_t w;
    int i;
    w = windows[window];
    if (!window_armed[window] || stream_slot != 0 || ing_valid[4 * (window / 4) +: 4] != 4'hf) begin
      return 1'b0;
    end
    i = symbol - w.first_symbol;
    if (i < 0 || i >= w.symbols) begin
      return 1'b0;
    end
    if (index < 12 * w.first_prb || index >= 12 * (w.first_prb + w.prbs)) begin
      return 1'b0;
    end
    return index % w.comb == koff(w, i);
  endfunction

  always @(negedge clk) begin
    if (stream_on) begin
      if (stream_position == RES_PER_SYMBOL) begin
        drive_idle();
        stream_position = 0;
        stream_symbol++;
        if (stream_symbol == 14) begin
          stream_symbol = 0;
          stream_slot++;
        end
      end else begin
        // one cycle of unequal lane valids inside window 0
        ing_valid = (stream_slot == 0 && stream_symbol == 3 && stream_position == 20) ? 8'hf7 : 8'hff;
        ing_sym_start = {2{stream_position == 0}};
        ing_slot = {2{stream_position == 0 && stream_symbol == 0}};
        ing_re_index = {2{12'(stream_position)}};
        for (int k = 0; k < 8; k++) begin
          ing_iq[32 * k +: 32] = {16'(cycle * 3 + k), 16'(k * 1000 - cycle)};
        end
        for (int window = 0; window < 8; window++) begin
          if (gate_captures(window, stream_symbol, stream_position)) begin
            for (int a = 0; a < 4; a++) begin
              int k;
              capture_t entry;
              k = 4 * (window / 4) + a;
              entry.cycle = cycle;
              entry.data = ing_iq[32 * k +: 32];
              expected_capture[k].push_back(entry);
            end
            expected_count[window]++;
          end
          if (window_armed[window] && stream_slot == 0 && stream_symbol == windows[window].first_symbol && stream_position == 0) begin
            first_symbol_cycle[window] = cycle;
          end
        end
        stream_position++;
      end
    end
  end

  // capture registers of the slices: exactly four edges after the pins
  always @(negedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 8; k++) begin
        logic valid;
        logic [31:0] data;
        case (k)
          0: begin valid = dut.u_slice_0.cap_valid_q; data = dut.u_slice_0.cap_data_q; end
          1: begin valid = dut.u_slice_1.cap_valid_q; data = dut.u_slice_1.cap_data_q; end
          2: begin valid = dut.u_slice_2.cap_valid_q; data = dut.u_slice_2.cap_data_q; end
          3: begin valid = dut.u_slice_3.cap_valid_q; data = dut.u_slice_3.cap_data_q; end
          4: begin valid = dut.u_slice_4.cap_valid_q; data = dut.u_slice_4.cap_data_q; end
          5: begin valid = dut.u_slice_5.cap_valid_q; data = dut.u_slice_5.cap_data_q; end
          6: begin valid = dut.u_slice_6.cap_valid_q; data = dut.u_slice_6.cap_data_q; end
          default: begin valid = dut.u_slice_7.cap_valid_q; data = dut.u_slice_7.cap_data_q; end
        endcase
        if (valid) begin
          if (expected_capture[k].size() == 0) begin
            check(1'b0, $sformatf("slice %0d captured 0x%08x unexpectedly", k, data));
          end else begin
            capture_t entry;
            entry = expected_capture[k].pop_front();
            check(cycle - entry.cycle == 4, $sformatf("slice %0d capture latency %0d edges", k, cycle - entry.cycle));
            check(data == entry.data, $sformatf("slice %0d captured 0x%08x, expected 0x%08x", k, data, entry.data));
          end
        end
      end
    end
  end

  // job channel at the first slice of each carrier
  int pass_log [2][$];
  int last_lag_cycle [2][16];
  logic [47:0] pass_beats [2][3];
  int pass_beat_count [2];

  task automatic check_pass(int carrier, logic [47:0] b0, logic [47:0] b1, logic [47:0] b2);
    job_t p;
    int job;
    int pass;
    job = int'(b0[7:4]);
    pass = int'(b1[7:0]);
    p = jobs[job];
    check(b0[47:44] == BEAT_PASS0 && b1[47:44] == BEAT_PASS1 && b2[47:44] == BEAT_PASS2, "PASS beat types");
    check(int'(b0[43:42]) == p.window && int'(b0[41:29]) == p.offset && int'(b0[28:17]) == p.res
      && int'(b0[16:13]) == p.symbols && int'(b0[12]) == p.comb && int'(b0[11:10]) == p.comb_offset
      && int'(b0[9:8]) == p.symbol_sequence && b0[3] == (pass == p.passes - 1) && int'(b0[2]) == carrier && b0[1:0] == 2'b00,
      $sformatf("PASS0 fields of job %0d pass %0d: 0x%012x", job, pass, b0));
    check(int'(b1[43:32]) == p.identity && int'(b1[31:24]) == p.slot && int'(b1[23:20]) == p.first_symbol
      && int'(b1[19:8]) == p.first_index, $sformatf("PASS1 fields of job %0d: 0x%012x", job, b1));
    check(b2[43:28] == 16'(p.phase + pass * LAGS * p.step) && int'(b2[27:12]) == p.step && b2[11:0] == 12'd0,
      $sformatf("PASS2 fields of job %0d pass %0d: 0x%012x", job, pass, b2));
    pass_log[carrier].push_back(job * 256 + pass);
  endtask

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic valid;
      logic [47:0] beat;
      logic lag_valid;
      logic [63:0] lag;
      if (c == 0) begin
        valid = dut.job_valid[0];
        beat = dut.job_data[0];
        lag_valid = dut.lag_valid[0];
        lag = dut.lag_data[0];
      end else begin
        valid = dut.job_valid[4];
        beat = dut.job_data[4];
        lag_valid = dut.lag_valid[4];
        lag = dut.lag_data[4];
      end
      if (valid && beat[47]) begin
        pass_beats[c][pass_beat_count[c]] = beat;
        pass_beat_count[c]++;
        if (pass_beat_count[c] == 3) begin
          check_pass(c, pass_beats[c][0], pass_beats[c][1], pass_beats[c][2]);
          pass_beat_count[c] = 0;
        end
      end
      if (lag_valid && lag[47] && lag[52]) begin
        last_lag_cycle[c][lag[51:48]] = cycle;
      end
    end
  end

  // report model: combined power of each lag and the three largest of the job
  logic [63:0] expected_report [2][$];
  int report_job [2][$];

  task automatic expect_report(int j);
    job_t p;
    logic [43:0] power [3];
    logic [10:0] identity [3];
    bit valid [3];
    p = jobs[j];
    valid = '{0, 0, 0};
    for (int pass = 0; pass < p.passes; pass++) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        logic [45:0] sum;
        logic [43:0] combined;
        logic [10:0] id;
        sum = 0;
        for (int a = 0; a < 4; a++) begin
          sum += 46'(stub_power(4 * p.carrier + a, j, pass, lag));
        end
        combined = sum[45:2];
        id = {8'(pass), 3'(lag)};
        if (!valid[0] || combined > power[0]) begin
          power[2] = power[1];
          identity[2] = identity[1];
          valid[2] = valid[1];
          power[1] = power[0];
          identity[1] = identity[0];
          valid[1] = valid[0];
          power[0] = combined;
          identity[0] = id;
          valid[0] = 1;
        end else if (!valid[1] || combined > power[1]) begin
          power[2] = power[1];
          identity[2] = identity[1];
          valid[2] = valid[1];
          power[1] = combined;
          identity[1] = id;
          valid[1] = 1;
        end else if (!valid[2] || combined > power[2]) begin
          power[2] = combined;
          identity[2] = id;
          valid[2] = 1;
        end
      end
    end
    expected_report[p.carrier].push_back({REPORT_LEAD, 1'(p.carrier), 4'(j), window_damaged[4 * p.carrier + p.window], 1'b0, identity[0], power[0]});
    expected_report[p.carrier].push_back({REPORT_STAMP, 1'(p.carrier), 4'(j), 2'(p.window), 55'd0});
    expected_report[p.carrier].push_back({REPORT_PEAK, 1'(p.carrier), 4'(j), 2'd1, identity[1], power[1]});
    expected_report[p.carrier].push_back({REPORT_PEAK, 1'(p.carrier), 4'(j), 2'd2, identity[2], power[2]});
    report_job[p.carrier].push_back(j);
  endtask

  // report port: rpt_ready is driven here, a beat is taken when both are high
  bit backpressure;
  int ready_low_since;
  int reports_seen;
  int latency_checked;

  always @(negedge clk) begin
    rpt_ready = backpressure ? 1'($urandom_range(0, 2) != 0) : 1'b1;
    if (!rpt_ready) begin
      ready_low_since = cycle;
    end
    if (rpt_valid && rpt_ready) begin
      int c;
      logic [63:0] expected;
      c = int'(rpt_data[61]);
      if (expected_report[c].size() == 0) begin
        check(1'b0, $sformatf("unexpected report beat 0x%016x", rpt_data));
      end else begin
        expected = expected_report[c].pop_front();
        if (rpt_data[63:62] == REPORT_STAMP) begin
          int window;
          window = 4 * c + int'(rpt_data[56:55]);
          check(rpt_data[63:55] == expected[63:55], $sformatf("stamp beat 0x%016x, expected header 0x%016x", rpt_data, expected));
          check(int'(rpt_data[54:39]) == 1 && int'(rpt_data[38:35]) == windows[window].first_symbol && rpt_data[34:23] == 12'd0,
            $sformatf("stamp of window %0d: slot %0d symbol %0d RE %0d", window, rpt_data[54:39], rpt_data[38:35], rpt_data[34:23]));
          check(int'(rpt_data[22:0]) - first_symbol_cycle[window] == dut.u_ingress.core_cycle - cycle + 1,
            $sformatf("core cycle of window %0d stamp", window));
        end else begin
          check(rpt_data == expected, $sformatf("report beat 0x%016x, expected 0x%016x", rpt_data, expected));
        end
        if (rpt_data[63:62] == REPORT_LEAD) begin
          int j;
          j = int'(rpt_data[60:57]);
          if (cycle - ready_low_since > 8) begin
            check(cycle - last_lag_cycle[c][j] == 5, $sformatf("report latency of job %0d is %0d cycles", j, cycle - last_lag_cycle[c][j]));
            latency_checked++;
          end
          reports_seen++;
        end
      end
    end
  end

  task automatic wait_reports(int count, int limit);
    int start;
    start = cycle;
    while (reports_seen < count && cycle - start < limit) begin
      @(negedge clk);
    end
    check(reports_seen >= count, $sformatf("%0d of %0d reports within %0d cycles", reports_seen, count, limit));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  int stub_errors;
  logic [1:0] response;
  logic [31:0] data;
  logic [31:0] read_data;
  logic [1:0] read_response;

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    ing_iq = '0;
    ing_re_index = '0;
    ing_gap = '0;
    drive_idle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    rready = 1'b1;
    scan_in = 10'h2a5;
    backpressure = 1'b0;
    stream_on = 1'b0;
    window_armed = '0;
    wait_cycles(10);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(10);

    // chains 0 to 7 run through the slices, 8 and 9 end low in the RTL
    check(scan_out == 10'h0a5, $sformatf("scan_out 0x%03x", scan_out));

    // registers
    $display("[%0d] registers", cycle);
    write_ok(12'h020, 32'h7654_3210);
    read_expect(12'h020, 32'hffff_ffff, 32'h7654_3210, 2'b00);
    axi_write(12'h020, 32'hAABB_CCDD, 4'b0101, response);
    check(response == 2'b00, "strobed write response");
    read_expect(12'h020, 32'hffff_ffff, 32'h76BB_32DD, 2'b00);
    axi_write(12'h01C, 32'hffff_ffff, 4'hf, response);
    check(response == 2'b00, "write of an unlisted offset inside a block is OKAY");
    read_expect(12'h01C, 32'hffff_ffff, 32'h0, 2'b00);
    axi_write(12'h030, 32'hffff_ffff, 4'hf, response);
    check(response == 2'b10, "write outside every block is SLVERR");
    read_expect(12'h030, 32'hffff_ffff, 32'h0, 2'b10);
    read_expect(12'h300, 32'hffff_ffff, 32'h0, 2'b10);
    read_expect(12'h04C, 32'hffff_ffff, 32'h0, 2'b00);
    write_ok(window_address(3, 0), 32'h1234_5678 & 32'h1fff_ffff);
    read_expect(window_address(3, 0), 32'hffff_ffff, 32'h1234_5678 & 32'h1fff_ffff, 2'b00);

    // 15 symbols x 273 PRBs x 12 / 2 is far above 8,192 REs
    axi_write(window_address(2, 0), 32'(273 << 9) | (32'd15 << 25), 4'hf, response);
    check(response == 2'b10, "oversized window program is SLVERR");
    read_expect(window_address(2, 0), 32'hffff_ffff, 32'h0, 2'b00);
    read_expect(12'h010, 32'h7, 32'h2, 2'b00);
    // exactly 8,192 REs is accepted: 4 symbols x 341 PRBs is 16,368 at comb 2, so use comb 4 x 2,730
    axi_write(window_address(2, 0), 32'(273 << 9) | (32'd10 << 25) | (32'd1 << 18), 4'hf, response);
    check(response == 2'b00, "window of 8,190 REs is accepted");
    write_ok(12'h010, 32'h2);
    read_expect(12'h010, 32'h7, 32'h0, 2'b00);
    write_ok(12'h000, 32'h1);
    read_expect(12'h010, 32'h7, 32'h4, 2'b00);
    read_expect(12'h004, 32'hffff, 32'h0, 2'b00);
    write_ok(12'h010, 32'h4);

    // write and read of one register in the same cycle: the read sees the old value
    write_ok(12'h024, 32'h1111_1111);
    fork
      axi_write(12'h024, 32'h2222_2222, 4'hf, response);
      axi_read(12'h024, read_data, read_response);
    join
    check(read_data == 32'h1111_1111, $sformatf("same-cycle read gave 0x%08x", read_data));
    read_expect(12'h024, 32'hffff_ffff, 32'h2222_2222, 2'b00);

    // address before data: both are taken together
    @(negedge aclk);
    awaddr = 12'h024;
    awvalid = 1'b1;
    repeat (3) begin
      @(negedge aclk);
      check(!awready, "awready before wvalid");
    end
    wdata = 32'h0000_0000;
    wstrb = 4'hf;
    wvalid = 1'b1;
    while (!(awready && wready)) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      @(negedge aclk);
    end
    @(negedge aclk);
    read_expect(12'h024, 32'hffff_ffff, 32'h0, 2'b00);

    // cell_number priorities: cell_number 2 is 1, cells 3 and 4 are 5, the rest 0
    write_ok(12'h020, 32'h0005_5100);

    // windows: 0 and 1 on carrier 0, 4 on carrier 1, all held
    $display("[%0d] windows", cycle);
    windows[0] = '{first_prb: 1, prbs: 2, comb: 2, comb_offset: 1, first_symbol: 2, symbols: 3};
    windows[1] = '{first_prb: 0, prbs: 3, comb: 4, comb_offset: 2, first_symbol: 6, symbols: 2};
    windows[4] = '{first_prb: 0, prbs: 2, comb: 4, comb_offset: 3, first_symbol: 3, symbols: 4};
    foreach (window_armed[w]) begin
      if (w == 0 || w == 1 || w == 4) begin
        write_ok(window_address(w, 0), window_word(windows[w]));
        write_ok(window_address(w, 1), 32'h3);
        window_armed[w] = 1'b1;
      end
    end
    wait_cycles(20);
    read_expect(window_address(0, 1), 32'h3, 32'h3, 2'b00);
    read_expect(window_address(0, 2), 32'h7, 32'h1, 2'b00);
    read_expect(window_address(4, 2), 32'h7, 32'h1, 2'b00);
    ing_gap = 2'b11;
    stream_slot = 0;
    stream_symbol = 0;
    stream_position = 0;
    stream_on = 1'b1;
    wait_cycles(10);
    read_expect(window_address(0, 2), 32'h7, 32'h2, 2'b00);
    read_expect(window_address(0, 1), 32'h3, 32'h2, 2'b00);

    // window 5 is moved onto the words of window 4 by a backdoor on the pointer, so its words drop
    while (stream_symbol != 8) begin
      @(negedge clk);
    end
    force dut.carrier[1].u_window.pointer = 13'd0;
    @(negedge clk);
    release dut.carrier[1].u_window.pointer;
    windows[5] = '{first_prb: 0, prbs: 3, comb: 2, comb_offset: 0, first_symbol: 9, symbols: 2};
    write_ok(window_address(5, 0), window_word(windows[5]));
    write_ok(window_address(5, 1), 32'h3);
    window_armed[5] = 1'b1;

    while (stream_symbol != 13) begin
      @(negedge clk);
    end
    stream_on = 1'b0;
    drive_idle();
    wait_cycles(20);
    window_damaged = '{1, 0, 0, 0, 0, 1, 0, 0};
    foreach (expected_count[w]) begin
      if (window_armed[w]) begin
        read_expect(window_address(w, 2), 32'h3ffff, {14'(window_damaged[w]), 14'(expected_count[w]), 3'd4}, 2'b00);
      end
    end
    read_expect(window_address(0, 2), 32'h0ffc_0000, 32'h0, 2'b00);
    read_expect(window_address(1, 2), 32'h0ffc_0000, 32'((expected_count[0] + 7) / 8) << 18, 2'b00);
    read_expect(window_address(5, 2), 32'h0ffc_0000, 32'h0, 2'b00);
    read_expect(12'h014, 32'hffff_ffff, 32'h0000_0001, 2'b00);
    read_expect(12'h018, 32'hffff_ffff, 32'((expected_count[4] + 7) / 8) << 16, 2'b00);
    check(dut.u_slice_0.window_damaged[0] && !dut.u_slice_0.window_damaged[1], "CLOSE damaged flags on carrier 0");
    check(dut.u_slice_0.opens == 2 && dut.u_slice_0.closes == 2, "carrier 0 slices saw two OPEN and two CLOSE");
    check(dut.u_slice_4.opens == 2 && dut.u_slice_4.closes == 2, "carrier 1 slices saw two OPEN and two CLOSE");
    for (int k = 0; k < 8; k++) begin
      check(expected_capture[k].size() == 0, $sformatf("slice %0d missed %0d captures", k, expected_capture[k].size()));
    end

    // jobs on both carriers at once
    $display("[%0d] jobs", cycle);
    program_job(0, default_job(0, 0, 2, 0, 10));
    program_job(1, default_job(1, 0, 1, 1, 10));
    expect_report(0);
    expect_report(1);
    write_ok(12'h000, 32'h3);
    read_expect(12'h004, 32'hffff, 32'h3, 2'b00);
    wait_reports(2, 2000);

    // issue order: every pass of a running job first, then priority, deadline and job number
    $display("[%0d] priorities", cycle);
    program_job(2, default_job(0, 1, 3, 0, 10));
    program_job(3, default_job(0, 1, 1, 2, 100));
    program_job(4, default_job(0, 1, 1, 3, 200));
    program_job(5, default_job(0, 0, 1, 4, 50));
    program_job(6, default_job(0, 1, 1, 3, 50));
    foreach (pass_log[c]) begin
      pass_log[c].delete();
    end
    expect_report(2);
    expect_report(5);
    expect_report(6);
    expect_report(4);
    expect_report(3);
    write_ok(12'h000, 32'h4);
    while (pass_log[0].size() == 0) begin
      @(negedge clk);
    end
    write_ok(12'h000, 32'h78);
    backpressure = 1'b1;
    wait_reports(7, 4000);
    backpressure = 1'b0;
    check(pass_log[0].size() == 7, $sformatf("%0d passes issued on carrier 0", pass_log[0].size()));
    if (pass_log[0].size() == 7) begin
      int order [7] = '{2 * 256, 2 * 256 + 1, 2 * 256 + 2, 5 * 256, 6 * 256, 4 * 256, 3 * 256};
      for (int i = 0; i < 7; i++) begin
        check(pass_log[0][i] == order[i], $sformatf("pass %0d of carrier 0 is job %0d pass %0d", i, pass_log[0][i] / 256, pass_log[0][i] % 256));
      end
    end
    wait_cycles(40);
    read_expect(12'h004, 32'hffff, 32'h0, 2'b00);
    read_expect(12'h008, 32'hffff, 32'h7f, 2'b00);
    write_ok(12'h008, 32'h0f);
    read_expect(12'h008, 32'hffff, 32'h70, 2'b00);

    // both carriers at once: equal stand-in timing, the parity rule keeps the lead beats apart
    $display("[%0d] both carriers", cycle);
    program_job(6, default_job(0, 1, 1, 0, 10));
    program_job(15, default_job(1, 0, 1, 0, 10));
    expect_report(6);
    expect_report(15);
    write_ok(12'h000, 32'h8040);
    wait_reports(9, 2000);
    check(latency_checked >= 4, $sformatf("report latency checked on %0d reports", latency_checked));

    // aresetn alone: the issued job runs to its report, the pending one is dropped
    $display("[%0d] register reset", cycle);
    check(dut.u_slice_0.releases == 0, "no RELEASE while held");
    program_job(10, default_job(0, 1, 3, 0, 10));
    program_job(11, default_job(0, 0, 1, 0, 10));
    expect_report(10);
    foreach (pass_log[c]) begin
      pass_log[c].delete();
    end
    write_ok(12'h000, 32'h0c00);
    while (pass_log[0].size() == 0) begin
      @(negedge clk);
    end
    @(negedge aclk);
    aresetn = 1'b0;
    wait_cycles(4);
    check(!awready && !arready, "ready outputs low in register reset");
    wait_cycles(4);
    aresetn = 1'b1;
    wait_reports(10, 2000);
    wait_cycles(40);
    check(pass_log[0].size() == 3, $sformatf("%0d passes after aresetn, expected the three of job 10", pass_log[0].size()));
    read_expect(12'h020, 32'hffff_ffff, 32'h0, 2'b00);
    read_expect(window_address(1, 0), 32'hffff_ffff, 32'h0, 2'b00);
    read_expect(job_address(10, 0), 32'hffff_ffff, 32'h0, 2'b00);
    read_expect(12'h004, 32'hffff, 32'h0, 2'b00);
    read_expect(12'h008, 32'hffff, 32'h0400, 2'b00);

    // the hold bits are clear now, so every closed window is released
    for (int w = 0; w < 8; w++) begin
      read_expect(window_address(w, 2), 32'h7, 32'h0, 2'b00);
    end
    check(dut.u_slice_0.releases == 2 && dut.u_slice_4.releases == 2, "RELEASE beats");

    // rst_n alone: a pending job is lost, the programs stay
    $display("[%0d] core reset", cycle);
    program_job(7, default_job(0, 2, 1, 0, 10));
    write_ok(12'h000, 32'h80);
    read_expect(12'h004, 32'hffff, 32'h80, 2'b00);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    check(!awready && !arready && !rpt_valid, "ready outputs low in core reset");
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(10);
    read_expect(12'h004, 32'hffff, 32'h0, 2'b00);
    read_expect(12'h00C, 32'hffff, 32'h80, 2'b00);
    read_expect(12'h010, 32'h7, 32'h1, 2'b00);
    read_expect(job_address(7, 0), 32'hfff_ffff, 32'(2 | (1 << 7) | (2 << 15) | (1 << 20) | (2 << 22) | (3 << 24)), 2'b00);
    read_expect(job_address(0, 0), 32'hffff_ffff, 32'h0, 2'b00);

    stub_errors = 0;
    stub_errors += dut.u_slice_0.errors;
    stub_errors += dut.u_slice_1.errors;
    stub_errors += dut.u_slice_2.errors;
    stub_errors += dut.u_slice_3.errors;
    stub_errors += dut.u_slice_4.errors;
    stub_errors += dut.u_slice_5.errors;
    stub_errors += dut.u_slice_6.errors;
    stub_errors += dut.u_slice_7.errors;
    check(stub_errors == 0, $sformatf("%0d protocol errors seen by the slice stand-ins", stub_errors));
    foreach (expected_report[c]) begin
      check(expected_report[c].size() == 0, $sformatf("%0d report beats of carrier %0d missing", expected_report[c].size(), c));
    end

    if (errors == 0) begin
      $display("%0d checks, report latency measured on %0d reports", checks, latency_checked);
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
