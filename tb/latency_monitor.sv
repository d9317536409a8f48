`timescale 1ns/1ps

package pme_latency_pkg;

  localparam int BOUND = 5;

  typedef struct {
    longint cycle;
    bit [31:0] data;
  } presentation_t;

  typedef struct {
    longint cycle;
    int job;
  } lag_end_t;

  // a lag beat's cycle and the header fields that the combiner takes from the first slice of its
  // four alone (lag, last lag, job, last pass and pass: bits 62 to 55 and 52 to 44)
  typedef struct {
    longint cycle;
    bit [16:0] header;
  } lag_beat_t;

  presentation_t lane[8][$];
  lag_end_t lag_end[8][$];
  lag_beat_t lag_beat[8][$];
  int ingress_min[8];
  int ingress_max[8];
  int ingress_count[8];
  int ingress_unmatched[8];
  int report_min[2];
  int report_max[2];
  int report_count[2];
  int report_unmatched[2];
  bit probe_seen[8];

endpackage

// bound into every pme_slice
module pme_latency_probe (
  input logic clk,
  input logic cap_valid,
  input logic [31:0] cap_data,
  input logic lag_valid,
  input logic [63:0] lag_data
);

  import pme_latency_pkg::*;

  int slice;
  int skew;
  int lag_skew;
  longint cycle;
  logic delayed_valid;
  logic [31:0] delayed_data;

  initial begin
    string path;
    slice = -1;
    path = $sformatf("%m");
    for (int k = 0; k + 8 < path.len(); k++)
      if (path.substr(k, k + 7) == "u_slice_") slice = path.getc(k + 8) - "0";
    if (slice < 0 || slice > 7) $display("LATENCY FAIL probe at %s has no slice number", path);
    else probe_seen[slice] = 1;
    if (!$value$plusargs("latency_skew=%d", skew)) skew = -1;
    if (!$value$plusargs("lag_skew=%d", lag_skew)) lag_skew = -1;
    cycle = 0;
    delayed_valid = 0;
    delayed_data = 0;
  end

  // a skewed probe sees its capture register one cycle late, to show the check failing
  always @(posedge clk) begin
    logic observed_valid;
    logic [31:0] observed_data;
    cycle++;
    observed_valid = (slice == skew) ? delayed_valid : cap_valid;
    observed_data = (slice == skew) ? delayed_data : cap_data;
    delayed_valid = cap_valid;
    delayed_data = cap_data;
    if (slice >= 0 && observed_valid) begin
      bit found;
      found = 0;
      while (lane[slice].size() != 0 && !found) begin
        presentation_t entry;
        entry = lane[slice].pop_front();
        if (entry.data == observed_data && cycle - entry.cycle <= 16) begin
          int latency;
          found = 1;
          latency = int'(cycle - entry.cycle);
          if (ingress_count[slice] == 0 || latency < ingress_min[slice]) ingress_min[slice] = latency;
          if (ingress_count[slice] == 0 || latency > ingress_max[slice]) ingress_max[slice] = latency;
          ingress_count[slice]++;
        end
      end
      if (!found) ingress_unmatched[slice]++;
    end
    // every lag beat, for the check that the four slices of a combiner present theirs in step; a
    // skewed probe files its beats one cycle late, to show that check failing
    if (slice >= 0 && lag_valid) begin
      lag_beat_t beat;
      beat.cycle = (slice == lag_skew) ? cycle + 1 : cycle;
      beat.header = {lag_data[62:55], lag_data[52:44]};
      lag_beat[slice].push_back(beat);
    end
    if (slice >= 0 && lag_valid && lag_data[47] && lag_data[52]) begin
      lag_end_t item;
      item.cycle = cycle;
      item.job = int'(lag_data[51:48]);
      lag_end[slice].push_back(item);
    end
  end

endmodule

// bound into pme_top
module pme_latency_monitor (
  input logic clk,
  input logic [255:0] ing_iq,
  input logic [7:0] ing_valid,
  input logic [63:0] rpt_data,
  input logic rpt_valid,
  input logic rpt_ready
);

  import pme_latency_pkg::*;

  longint cycle;
  int ready_run;

  initial begin
    cycle = 0;
    ready_run = 0;
    for (int k = 0; k < 8; k++) begin
      ingress_count[k] = 0;
      ingress_unmatched[k] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      report_count[c] = 0;
      report_unmatched[c] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    ready_run = rpt_ready ? ready_run + 1 : 0;
    for (int k = 0; k < 8; k++)
      if (ing_valid[k]) begin
        presentation_t entry;
        entry.cycle = cycle;
        entry.data = ing_iq[32 * k +: 32];
        lane[k].push_back(entry);
        while (lane[k].size() > 64) void'(lane[k].pop_front());
      end

    // lead beat against the last lag beat of the west-most slice of its carrier
    if (rpt_valid && rpt_ready && rpt_data[63:62] == 2'b00) begin
      int c;
      int west;
      bit found;
      c = int'(rpt_data[61]);
      west = 4 * c;
      found = 0;
      while (lag_end[west].size() != 0 && !found) begin
        lag_end_t item;
        item = lag_end[west].pop_front();
        if (item.job == int'(rpt_data[60:57])) begin
          int latency;
          found = 1;
          latency = int'(cycle - item.cycle);
          if (ready_run > latency) begin
            if (report_count[c] == 0 || latency < report_min[c]) report_min[c] = latency;
            if (report_count[c] == 0 || latency > report_max[c]) report_max[c] = latency;
            report_count[c]++;
          end
        end
      end
      if (!found) report_unmatched[c]++;
    end
  end

  final begin
    bit pass;
    pass = 1;
    for (int k = 0; k < 8; k++) begin
      $display("LATENCY ingress u_slice_%0d %0d to %0d cycles over %0d REs, %0d unmatched", k, ingress_min[k],
               ingress_max[k], ingress_count[k], ingress_unmatched[k]);
      if (!probe_seen[k] || ingress_count[k] == 0 || ingress_unmatched[k] != 0) pass = 0;
      if (ingress_min[k] != ingress_max[k] || ingress_max[k] > BOUND) pass = 0;
      if (ingress_min[k] != ingress_min[0]) pass = 0;
    end
    for (int c = 0; c < 2; c++) begin
      $display("LATENCY report u_slice_%0d %0d to %0d cycles over %0d reports, %0d unmatched", 4 * c, report_min[c],
               report_max[c], report_count[c], report_unmatched[c]);
      if (report_count[c] == 0 || report_unmatched[c] != 0 || report_max[c] > BOUND) pass = 0;
    end
    // The combiner takes lag_valid and the header fields from the first slice of its four only
    // (pme_top_combiner.sv), so the other three must present every lag beat in the same cycle with
    // the same header.
    for (int c = 0; c < 2; c++)
      for (int a = 1; a < 4; a++) begin
        int k;
        int mismatched;
        k = 4 * c + a;
        mismatched = 0;
        for (int i = 0; i < lag_beat[k].size() && i < lag_beat[4 * c].size(); i++)
          if (lag_beat[k][i].cycle != lag_beat[4 * c][i].cycle || lag_beat[k][i].header != lag_beat[4 * c][i].header)
            mismatched++;
        $display("LATENCY lockstep u_slice_%0d against u_slice_%0d: %0d and %0d lag beats, %0d out of step", k, 4 * c,
                 lag_beat[k].size(), lag_beat[4 * c].size(), mismatched);
        if (lag_beat[k].size() == 0 || lag_beat[k].size() != lag_beat[4 * c].size() || mismatched != 0) pass = 0;
      end
    if (pass) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
  end

endmodule
