module pme_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cap_data,
  input  logic        cap_valid,

  input  logic [47:0] job_data,
  input  logic        job_valid,
  output logic        job_ready,

  output logic [63:0] lag_data,
  output logic        lag_valid,
  input  logic        lag_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  logic         rst_n_q;
  logic         reset;
  logic         parity;
  logic         test_enable;
  logic [31:0]  cap_data_q;
  logic         cap_valid_q;
  logic         lag_ready_q;

  logic         open;
  logic         close;
  logic         release_window;
  logic [1:0]   command_window;
  logic [9:0]   open_base;
  logic [13:0]  close_count;
  logic         close_damaged;

  logic         pass_push;
  logic         pass_ready;
  logic [41:0]  pass_beat0;
  logic [43:0]  pass_beat1;
  logic [31:0]  pass_beat2;
  logic [12:0]  pass_words;

  logic         reader_load;
  logic [1:0]   reader_window;
  logic [9:0]   reader_offset;
  logic [12:0]  reader_words;
  logic         reader_idle;
  logic         head_valid;
  logic [119:0] head_word;
  logic         head_incomplete;
  logic         head_pop;
  logic [3:0]   window_damaged;

  logic         descrambler_start;
  logic [11:0]  descrambler_identity;
  logic [7:0]   descrambler_slot;
  logic [4:0]   descrambler_symbol;
  logic [11:0]  descrambler_index;
  logic         descrambler_busy;
  logic         descrambler_done;
  logic         descrambler_load;
  logic         descrambler_advance;
  logic         code_a;
  logic         code_b;

  logic         end_ready;
  logic         re_valid;
  logic [6:0]   re_i;
  logic [6:0]   re_q;
  logic [3:0]   re_exponent;
  logic         re_code_a;
  logic         re_code_b;
  logic         re_symbol_first;
  logic [1:0]   re_koff;
  logic         re_pass_first;
  logic         re_pass_last;
  logic         pass_comb;
  logic [15:0]  pass_phase_base;
  logic [15:0]  pass_phase_step;
  logic [3:0]   pass_job;
  logic [7:0]   pass_number;
  logic         pass_last_pass;
  logic         pass_parity;
  logic         pass_damaged;
  logic         pass_incomplete;

  // port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cap_data_q <= cap_data;
    cap_valid_q <= cap_valid;
    lag_ready_q <= lag_ready;
  end

  assign reset = !rst_n_q;

  // cycle parity, 0 in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign test_enable = scan_en | test_mode;

  // scan_in and scan_out are joined to the chains when they are stitched in the layout
  assign scan_out = 4'd0;

  pme_slice_jobs u_jobs (
    .clk            (clk),
    .reset          (reset),
    .job_data       (job_data),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .open           (open),
    .close          (close),
    .release_window (release_window),
    .command_window (command_window),
    .open_base      (open_base),
    .close_count    (close_count),
    .close_damaged  (close_damaged),
    .pass_push      (pass_push),
    .pass_ready     (pass_ready),
    .pass_beat0     (pass_beat0),
    .pass_beat1     (pass_beat1),
    .pass_beat2     (pass_beat2),
    .pass_words     (pass_words)
  );

  pme_slice_buffer u_buffer (
    .clk             (clk),
    .reset           (reset),
    .cap_valid       (cap_valid_q),
    .cap_data        (cap_data_q),
    .open            (open),
    .close           (close),
    .release_window  (release_window),
    .command_window  (command_window),
    .open_base       (open_base),
    .close_count     (close_count),
    .close_damaged   (close_damaged),
    .load            (reader_load),
    .load_window     (reader_window),
    .load_offset     (reader_offset),
    .load_words      (reader_words),
    .reader_idle     (reader_idle),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_incomplete (head_incomplete),
    .pop             (head_pop),
    .damaged         (window_damaged)
  );

  pme_slice_replay u_replay (
    .clk                  (clk),
    .reset                (reset),
    .pass_push            (pass_push),
    .pass_ready           (pass_ready),
    .pass_beat0           (pass_beat0),
    .pass_beat1           (pass_beat1),
    .pass_beat2           (pass_beat2),
    .pass_words           (pass_words),
    .reader_load          (reader_load),
    .reader_window        (reader_window),
    .reader_offset        (reader_offset),
    .reader_words         (reader_words),
    .reader_idle          (reader_idle),
    .head_valid           (head_valid),
    .head_word            (head_word),
    .head_incomplete      (head_incomplete),
    .head_pop             (head_pop),
    .window_damaged       (window_damaged),
    .descrambler_start    (descrambler_start),
    .descrambler_identity (descrambler_identity),
    .descrambler_slot     (descrambler_slot),
    .descrambler_symbol   (descrambler_symbol),
    .descrambler_index    (descrambler_index),
    .descrambler_busy     (descrambler_busy),
    .descrambler_done     (descrambler_done),
    .descrambler_load     (descrambler_load),
    .descrambler_advance  (descrambler_advance),
    .code_a               (code_a),
    .code_b               (code_b),
    .end_ready            (end_ready),
    .re_valid             (re_valid),
    .re_i                 (re_i),
    .re_q                 (re_q),
    .re_exponent          (re_exponent),
    .re_code_a            (re_code_a),
    .re_code_b            (re_code_b),
    .re_symbol_first      (re_symbol_first),
    .re_koff              (re_koff),
    .re_pass_first        (re_pass_first),
    .re_pass_last         (re_pass_last),
    .pass_comb            (pass_comb),
    .pass_phase_base      (pass_phase_base),
    .pass_phase_step      (pass_phase_step),
    .pass_job             (pass_job),
    .pass_number          (pass_number),
    .pass_last_pass       (pass_last_pass),
    .pass_parity          (pass_parity),
    .pass_damaged         (pass_damaged),
    .pass_incomplete      (pass_incomplete)
  );

  pme_slice_descrambler u_descrambler (
    .clk         (clk),
    .reset       (reset),
    .start       (descrambler_start),
    .identity    (descrambler_identity),
    .slot        (descrambler_slot),
    .symbol      (descrambler_symbol),
    .first_index (descrambler_index),
    .busy        (descrambler_busy),
    .done        (descrambler_done),
    .load        (descrambler_load),
    .advance     (descrambler_advance),
    .code_a      (code_a),
    .code_b      (code_b)
  );

  pme_slice_correlator u_correlator (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .parity          (parity),
    .re_valid        (re_valid),
    .re_i            (re_i),
    .re_q            (re_q),
    .re_exponent     (re_exponent),
    .re_code_a       (re_code_a),
    .re_code_b       (re_code_b),
    .re_symbol_first (re_symbol_first),
    .re_koff         (re_koff),
    .re_pass_first   (re_pass_first),
    .re_pass_last    (re_pass_last),
    .pass_comb       (pass_comb),
    .pass_phase_base (pass_phase_base),
    .pass_phase_step (pass_phase_step),
    .pass_job        (pass_job),
    .pass_number     (pass_number),
    .pass_last_pass  (pass_last_pass),
    .pass_parity     (pass_parity),
    .pass_damaged    (pass_damaged),
    .pass_incomplete (pass_incomplete),
    .end_ready       (end_ready),
    .lag_ready_q     (lag_ready_q),
    .lag_data_q      (lag_data),
    .lag_valid_q     (lag_valid)
  );

  end_rule: assert property (@(posedge clk) disable iff (reset) !(re_valid && re_pass_last) || end_ready);

endmodule
