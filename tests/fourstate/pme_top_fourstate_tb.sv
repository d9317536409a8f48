`timescale 1ns/1ps

module pme_top_fourstate_tb;

  localparam real PERIOD = 1.01725;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;
  localparam int GROUPS = 13;

  localparam int PORTS = 0;
  localparam int SLICE_OUTPUTS = 1;
  localparam int SLICE_INPUTS = 2;
  localparam int RESETS = 3;
  localparam int INGRESS = 4;
  localparam int REGISTERS = 5;
  localparam int TRANSFERS = 6;
  localparam int WINDOWS = 7;
  localparam int CHANNELS = 8;
  localparam int STATIONS = 9;
  localparam int ARBITER = 10;
  localparam int COMBINERS = 11;
  localparam int EGRESS = 12;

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
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic test_mode;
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
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      aclk = !aclk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // probes
  string group_name [GROUPS];
  int signals [GROUPS];
  int unknown_cycles [GROUPS];
  string first_signal [GROUPS];
  int first_cycle [GROUPS];
  bit unknown_now [GROUPS];
  int cycle;
  bit checking;

  initial begin
    group_name[PORTS] = "ports";
    group_name[SLICE_OUTPUTS] = "slice outputs";
    group_name[SLICE_INPUTS] = "slice inputs";
    group_name[RESETS] = "resets";
    group_name[INGRESS] = "ingress";
    group_name[REGISTERS] = "registers";
    group_name[TRANSFERS] = "transfers";
    group_name[WINDOWS] = "windows";
    group_name[CHANNELS] = "channels";
    group_name[STATIONS] = "stations";
    group_name[ARBITER] = "arbiter";
    group_name[COMBINERS] = "combiners";
    group_name[EGRESS] = "egress";
  end

  function automatic void probe(input int group, input string name, input logic [511:0] value);
    if (cycle == 0) begin
      signals[group]++;
    end
    if ($isunknown(value)) begin
      if (unknown_cycles[group] == 0 && !unknown_now[group]) begin
        first_signal[group] = name;
        first_cycle[group] = cycle;
      end
      unknown_now[group] = 1'b1;
    end
  endfunction

`define slice_pins(k) \
  probe(SLICE_OUTPUTS, `"u_slice_``k``.job_ready`", dut.u_slice_``k``.job_ready); \
  probe(SLICE_OUTPUTS, `"u_slice_``k``.lag_valid`", dut.u_slice_``k``.lag_valid); \
  probe(SLICE_INPUTS, `"u_slice_``k``.rst_n`", dut.u_slice_``k``.rst_n); \
  probe(SLICE_INPUTS, `"u_slice_``k``.cap_valid`", dut.u_slice_``k``.cap_valid); \
  probe(SLICE_INPUTS, `"u_slice_``k``.job_valid`", dut.u_slice_``k``.job_valid); \
  probe(SLICE_INPUTS, `"u_slice_``k``.lag_ready`", dut.u_slice_``k``.lag_ready);

`define station(k) \
  probe(STATIONS, `"u_station_``k``.held`", dut.u_station_``k``.held); \
  probe(STATIONS, `"u_station_``k``.job_ready_q`", dut.u_station_``k``.job_ready_q); \
  probe(STATIONS, `"u_station_``k``.credit`", dut.u_station_``k``.credit); \
  probe(STATIONS, `"u_station_``k``.combiner_valid`", dut.u_station_``k``.combiner_valid);

`define window(c) \
  probe(WINDOWS, `"carrier[c].u_window.window_state`", dut.carrier[c].u_window.window_state); \
  probe(WINDOWS, `"carrier[c].u_window.active`", dut.carrier[c].u_window.active); \
  probe(WINDOWS, `"carrier[c].u_window.active_window`", dut.carrier[c].u_window.active_window); \
  probe(WINDOWS, `"carrier[c].u_window.accepted`", dut.carrier[c].u_window.accepted); \
  probe(WINDOWS, `"carrier[c].u_window.symbol_index`", dut.carrier[c].u_window.symbol_index); \
  probe(WINDOWS, `"carrier[c].u_window.pointer`", dut.carrier[c].u_window.pointer); \
  probe(WINDOWS, `"carrier[c].u_window.word_event`", dut.carrier[c].u_window.word_event); \
  probe(WINDOWS, `"carrier[c].u_window.close_pending`", dut.carrier[c].u_window.close_pending); \
  probe(WINDOWS, `"carrier[c].u_window.close_hold`", dut.carrier[c].u_window.close_hold); \
  probe(WINDOWS, `"carrier[c].u_window.close_window`", dut.carrier[c].u_window.close_window); \
  probe(WINDOWS, `"carrier[c].u_window.command_request`", dut.carrier[c].u_window.command_request); \
  probe(WINDOWS, `"carrier[c].u_window.open_waiting`", dut.carrier[c].u_window.open_waiting); \
  probe(WINDOWS, `"carrier[c].u_window.cap_valid`", dut.carrier[c].u_window.cap_valid); \
  probe(WINDOWS, `"carrier[c].u_window.stamp_valid`", dut.carrier[c].u_window.stamp_valid);

`define channel(c) \
  probe(CHANNELS, `"carrier[c].u_channel.free`", dut.carrier[c].u_channel.free); \
  probe(CHANNELS, `"carrier[c].u_channel.credit_q`", dut.carrier[c].u_channel.credit_q); \
  probe(CHANNELS, `"carrier[c].u_channel.command_accept`", dut.carrier[c].u_channel.command_accept); \
  probe(CHANNELS, `"carrier[c].u_channel.pass_accept`", dut.carrier[c].u_channel.pass_accept); \
  probe(CHANNELS, `"carrier[c].u_channel.beat_valid`", dut.carrier[c].u_channel.beat_valid);

`define combiner(c) \
  probe(COMBINERS, `"east[c].u_combiner.head_valid`", dut.east[c].u_combiner.head_valid); \
  probe(COMBINERS, `"east[c].u_combiner.lag_ready`", dut.east[c].u_combiner.lag_ready); \
  probe(COMBINERS, `"east[c].u_combiner.peak_valid`", dut.east[c].u_combiner.peak_valid); \
  probe(COMBINERS, `"east[c].u_combiner.report_busy`", dut.east[c].u_combiner.report_busy); \
  probe(COMBINERS, `"east[c].u_combiner.report_index`", dut.east[c].u_combiner.report_index); \
  probe(COMBINERS, `"east[c].u_combiner.pass_finished`", dut.east[c].u_combiner.pass_finished); \
  probe(COMBINERS, `"east[c].u_combiner.job_finished`", dut.east[c].u_combiner.job_finished);

`define transfer(name) \
  probe(TRANSFERS, `"name.pending`", dut.name.pending); \
  probe(TRANSFERS, `"name.held`", dut.name.held); \
  probe(TRANSFERS, `"name.request`", dut.name.request); \
  probe(TRANSFERS, `"name.acknowledge`", dut.name.acknowledge); \
  probe(TRANSFERS, `"name.request_seen`", dut.name.request_seen); \
  probe(TRANSFERS, `"name.seen`", dut.name.seen); \
  probe(TRANSFERS, `"name.target_flags`", dut.name.target_flags);

  task automatic probe_all();
    probe(PORTS, "rpt_valid", rpt_valid);
    probe(PORTS, "s_axi_awready", s_axi_awready);
    probe(PORTS, "s_axi_wready", s_axi_wready);
    probe(PORTS, "s_axi_bvalid", s_axi_bvalid);
    probe(PORTS, "s_axi_arready", s_axi_arready);
    probe(PORTS, "s_axi_rvalid", s_axi_rvalid);

    `slice_pins(0)
    `slice_pins(1)
    `slice_pins(2)
    `slice_pins(3)
    `slice_pins(4)
    `slice_pins(5)
    `slice_pins(6)
    `slice_pins(7)

`ifndef NETLIST
    probe(RESETS, "core_reset_n", dut.core_reset_n);
    probe(RESETS, "axi_reset_n", dut.axi_reset_n);
    probe(RESETS, "core_reset_aclk_n", dut.core_reset_aclk_n);
    probe(RESETS, "axi_reset_clk_n", dut.axi_reset_clk_n);

    probe(INGRESS, "u_ingress.lane_valid", dut.u_ingress.lane_valid);
    probe(INGRESS, "u_ingress.gap", dut.u_ingress.gap);

    probe(REGISTERS, "u_registers.write_ready", dut.u_registers.write_ready);
    probe(REGISTERS, "u_registers.write_apply", dut.u_registers.write_apply);
    probe(REGISTERS, "u_registers.bvalid", dut.u_registers.bvalid);
    probe(REGISTERS, "u_registers.read_ready", dut.u_registers.read_ready);
    probe(REGISTERS, "u_registers.read_apply", dut.u_registers.read_apply);
    probe(REGISTERS, "u_registers.rvalid", dut.u_registers.rvalid);
    probe(REGISTERS, "u_registers.arm_request", dut.u_registers.arm_request);
    probe(REGISTERS, "u_registers.window_hold", dut.u_registers.window_hold);
    probe(REGISTERS, "u_registers.start_request", dut.u_registers.start_request);
    probe(REGISTERS, "u_registers.job_busy", dut.u_registers.job_busy);

    `transfer(u_request_transfer)
    `transfer(u_finished_transfer)

    `window(0)
    `window(1)

    `channel(0)
    `channel(1)

    `station(0)
    `station(1)
    `station(2)
    `station(3)
    `station(4)
    `station(5)
    `station(6)
    `station(7)

    probe(ARBITER, "u_arbiter.busy", dut.u_arbiter.busy);
    probe(ARBITER, "u_arbiter.issued", dut.u_arbiter.issued);
    probe(ARBITER, "u_arbiter.window_busy", dut.u_arbiter.window_busy);
    probe(ARBITER, "u_arbiter.scanning", dut.u_arbiter.scanning);
    probe(ARBITER, "u_arbiter.scan_issue", dut.u_arbiter.scan_issue);
    probe(ARBITER, "u_arbiter.scan_index", dut.u_arbiter.scan_index);
    probe(ARBITER, "u_arbiter.scan_done", dut.u_arbiter.scan_done);
    probe(ARBITER, "u_arbiter.stage_valid", dut.u_arbiter.stage_valid);
    probe(ARBITER, "u_arbiter.stage_last", dut.u_arbiter.stage_last);
    probe(ARBITER, "u_arbiter.best_valid", dut.u_arbiter.best_valid);
    probe(ARBITER, "u_arbiter.participant", dut.u_arbiter.participant);
    probe(ARBITER, "u_arbiter.current_valid", dut.u_arbiter.current_valid);
    probe(ARBITER, "u_arbiter.copied", dut.u_arbiter.copied);
    probe(ARBITER, "u_arbiter.beat_index", dut.u_arbiter.beat_index);
    probe(ARBITER, "u_arbiter.outstanding", dut.u_arbiter.outstanding);
    probe(ARBITER, "u_arbiter.pass_request", dut.u_arbiter.pass_request);
    probe(ARBITER, "u_arbiter.pass_finished_q", dut.u_arbiter.pass_finished_q);
    probe(ARBITER, "u_arbiter.job_finished_q", dut.u_arbiter.job_finished_q);
    probe(ARBITER, "u_arbiter.job_window_valid", dut.u_arbiter.job_window_valid);
    probe(ARBITER, "u_arbiter.finished", dut.u_arbiter.finished);

    `combiner(0)
    `combiner(1)

    probe(EGRESS, "u_egress.skid_valid", dut.u_egress.skid_valid);
    probe(EGRESS, "u_egress.report_valid", dut.u_egress.report_valid);
    probe(EGRESS, "u_egress.report_take", dut.u_egress.report_take);
`endif
  endtask

  // checks between clock edges
  always @(negedge clk) begin
    if (checking) begin
      for (int g = 0; g < GROUPS; g++) begin
        unknown_now[g] = 1'b0;
      end
      probe_all();
      for (int g = 0; g < GROUPS; g++) begin
        if (unknown_now[g]) begin
          unknown_cycles[g]++;
        end
      end
      cycle++;
    end
  end

  // traffic counts, so that a quiet design fails
  int write_responses;
  int read_responses;
  int job_beats;
  int lag_beats;
  int report_beats;

  always @(posedge aclk) begin
    if (checking) begin
      write_responses += (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1);
      read_responses += (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1);
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      job_beats += (dut.u_slice_0.job_valid === 1'b1);
      lag_beats += (dut.u_slice_0.lag_valid === 1'b1);
      report_beats += (rpt_valid === 1'b1 && rpt_ready === 1'b1);
    end
  end

  // AXI master
  // address and data are unknown while their valid is low, as the protocol allows
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge aclk); while (s_axi_awready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    do @(posedge aclk); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge aclk); while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do @(posedge aclk); while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
  endtask

  // ingress
  // RE fields are unknown while the carrier's lanes are idle, as the interface allows
  task automatic ingress_idle(input int c);
    ing_valid[4 * c +: 4] = 4'h0;
    ing_iq[128 * c +: 128] = 'x;
    ing_sym_start[c] = 1'bx;
    ing_slot[c] = 1'bx;
    ing_re_index[12 * c +: 12] = 'x;
  endtask

  task automatic ingress_re(input int c, input logic [3:0] valid, input bit first, input int index);
    ing_valid[4 * c +: 4] = valid;
    for (int a = 0; a < 4; a++) begin
      ing_iq[128 * c + 32 * a +: 32] = $urandom;
    end
    ing_sym_start[c] = first;
    ing_slot[c] = first;
    ing_re_index[12 * c +: 12] = 12'(index);
  endtask

  // one symbol per carrier
  task automatic ingress_burst();
    for (int index = 0; index < 12; index++) begin
      @(negedge clk);
      ingress_re(0, 4'hf, index == 0, index);
      ingress_re(1, index % 5 == 3 ? 4'h7 : 4'hf, index == 0, index);
    end
    @(negedge clk);
    ingress_idle(0);
    ingress_idle(1);
  endtask

  // window 0 of carrier 0, one PRB of symbol 0
  localparam logic [31:0] WINDOW_CONFIG = (32'd1 << 25) | (32'd1 << 9);
  // job 0, one pass over window 0
  localparam logic [31:0] JOB_CONFIG0 = (32'd1 << 15) | (32'd1 << 7);
  localparam logic [31:0] JOB_CONFIG1 = 32'd6 << 13;
  localparam logic [31:0] JOB_CONFIG2 = 32'd1;
  localparam logic [31:0] JOB_CONFIG3 = 32'd1024 << 16;
  localparam logic [31:0] JOB_CONFIG4 = 32'd0;

  logic [31:0] status;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rpt_ready = 1'b0;
    ing_gap = 2'b00;
    ingress_idle(0);
    ingress_idle(1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    checking = 1'b1;

    // programs
    repeat (4) @(negedge clk);
    axi_write(12'h020, 32'h0000_0001);
    axi_write(12'h040, WINDOW_CONFIG);
    axi_write(12'h100, JOB_CONFIG0);
    axi_write(12'h104, JOB_CONFIG1);
    axi_write(12'h108, JOB_CONFIG2);
    axi_write(12'h10c, JOB_CONFIG3);
    axi_write(12'h110, JOB_CONFIG4);

    // arm, open and start
    @(negedge clk);
    ing_gap = 2'b11;
    axi_write(12'h044, 32'h0000_0001);
    status = '0;
    for (int poll = 0; poll < 8 && status[2:0] != 3'd2; poll++) begin
      axi_read(12'h048, status);
    end
    axi_write(12'h000, 32'h0000_0001);

    // burst and close
    ingress_burst();
    repeat (6) @(negedge clk);
    ing_gap = 2'b00;
    axi_read(12'h004, status);
  end

  // registers start unknown
  bit started_unknown;

  initial begin
    #(PERIOD / 4);
    started_unknown = $isunknown(rpt_valid) && $isunknown(s_axi_bvalid) && $isunknown(s_axi_rvalid);
  end

  // report backpressure
  always @(negedge clk) begin
    if (checking) begin
      rpt_ready = cycle % 3 != 1;
    end
  end

  // summary
  initial begin
    int failed;
    wait (checking);
    wait (cycle == CHECK_CYCLES);
    failed = 0;
    for (int g = 0; g < GROUPS; g++) begin
`ifdef NETLIST
      if (g > SLICE_INPUTS) begin
        continue;
      end
`endif
      if (unknown_cycles[g] == 0) begin
        $display("fourstate: %-13s %3d signals, known in all %0d cycles", group_name[g], signals[g], cycle);
      end else begin
        $display("fourstate: %-13s %3d signals, unknown in %0d of %0d cycles, first %s at cycle %0d",
                 group_name[g], signals[g], unknown_cycles[g], cycle, first_signal[g], first_cycle[g]);
        failed++;
      end
    end
`ifdef NETLIST
    $display("fourstate: top internals are not probed in a netlist, because synthesis renames them");
`endif
    $display("fourstate: traffic %0d write and %0d read responses, %0d job beats and %0d lag beats at u_slice_0, %0d report beats",
             write_responses, read_responses, job_beats, lag_beats, report_beats);
    if (!started_unknown) begin
      $display("fourstate: rpt_valid, s_axi_bvalid and s_axi_rvalid were known before the first clock edge");
      failed++;
    end
    if (write_responses == 0 || read_responses == 0 || job_beats == 0 || lag_beats == 0 || report_beats == 0) begin
      $display("fourstate: the traffic did not reach every interface");
      failed++;
    end
    if (failed == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end
    $display("FOURSTATE FAIL");
    $fatal(1, "unknown control signals");
  end

endmodule
