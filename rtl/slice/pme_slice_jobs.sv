module pme_slice_jobs
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [47:0] job_data,
  input  logic        job_valid,
  output logic        job_ready,

  output logic        open,
  output logic        close,
  output logic        release_window,
  output logic [1:0]  command_window,
  output logic [9:0]  open_base,
  output logic [13:0] close_count,
  output logic        close_damaged,

  output logic        pass_push,
  input  logic        pass_ready,
  output logic [41:0] pass_beat0,
  output logic [43:0] pass_beat1,
  output logic [31:0] pass_beat2,
  output logic [12:0] pass_words
);

  logic [47:0] job_data_q;
  logic        job_valid_q;
  logic [47:0] skid_data [2];
  logic [1:0]  skid_count;
  logic [47:0] head;
  logic        head_valid;
  logic [3:0]  head_type;
  logic        blocked;
  logic        consume;
  logic [47:27] behind;
  logic        behind_valid;
  logic [3:0]  behind_type;
  logic        bypass;
  logic [47:27] command;
  logic        command_valid;
  logic [3:0]  command_type;
  logic        skid_pop;
  logic        skid_remove;
  logic        skid_push;
  logic        pass_started;
  logic        pass_taken;
  logic [41:0] beat0;
  logic [43:0] beat1;
  logic [15:0] pass_res;
  logic [12:0] words;
  logic        direct;
  logic        staged_valid;
  logic [41:0] staged_beat0;
  logic [43:0] staged_beat1;
  logic [31:0] staged_beat2;
  logic [12:0] staged_words;

  // job register
  always_ff @(posedge clk) begin
    job_data_q <= job_data;
    job_valid_q <= job_valid;
  end

  // head of the channel
  assign head = (skid_count != 2'd0) ? skid_data[0] : job_data_q;
  assign head_valid = (skid_count != 2'd0) || job_valid_q;
  assign head_type = head[47:44];

  // a PASS2 waits only while another complete PASS is staged
  assign blocked = head_valid && (head_type == BEAT_PASS2) && staged_valid;
  assign consume = head_valid && !blocked;

  // A window command behind a waiting PASS2 is carried out from there, because the REs of an OPEN
  // follow it at once. PASS beats keep their order.
  assign behind = (skid_count == 2'd2) ? skid_data[1][47:27] : job_data_q[47:27];
  assign behind_valid = (skid_count == 2'd2) || (skid_count == 2'd1 && job_valid_q);
  assign behind_type = behind[47:44];
  assign bypass = blocked && behind_valid
                  && (behind_type == BEAT_OPEN || behind_type == BEAT_CLOSE || behind_type == BEAT_RELEASE);

  assign skid_pop = consume && (skid_count != 2'd0);
  assign skid_remove = skid_pop || (bypass && skid_count == 2'd2);
  assign skid_push = job_valid_q && !(consume && skid_count == 2'd0) && !(bypass && skid_count == 2'd1);

  // skid buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_remove);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
    end
    if (skid_push) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        skid_data[0] <= job_data_q;
      end else begin
        skid_data[1] <= job_data_q;
      end
    end
  end

  // window commands never wait, so they skip the queued-slot path
  assign command = blocked ? behind : head[47:27];
  assign command_valid = blocked ? bypass : head_valid;
  assign command_type = command[47:44];

  assign open = command_valid && (command_type == BEAT_OPEN);
  assign close = command_valid && (command_type == BEAT_CLOSE);
  assign release_window = command_valid && (command_type == BEAT_RELEASE);
  assign command_window = command[43:42];
  assign open_base = command[41:32];
  assign close_count = command[41:28];
  assign close_damaged = command[27];

  // pass collection
  assign pass_taken = consume && (head_type == BEAT_PASS2);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_started <= 1'b0;
    end else if (head_valid && head_type == BEAT_PASS0) begin
      pass_started <= 1'b1;
    end else if (pass_taken) begin
      pass_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_type == BEAT_PASS0) begin
      beat0 <= head[43:2];
    end
    if (head_valid && head_type == BEAT_PASS1) begin
      beat1 <= head[43:0];
    end
  end

  // the PASS2 comes two cycles after its PASS0 at the earliest
  always_ff @(posedge clk) begin
    pass_res <= 16'(beat0[26:15]) * 16'(beat0[14:11]);
  end

  assign words = 13'((16'(beat0[29:27]) + pass_res + 16'd7) >> 3);

  // a PASS that finds the queued slot taken is staged, so window commands behind it still pass
  assign direct = pass_taken && !staged_valid;
  assign pass_push = staged_valid || direct;
  assign pass_beat0 = staged_valid ? staged_beat0 : beat0;
  assign pass_beat1 = staged_valid ? staged_beat1 : beat1;
  assign pass_beat2 = staged_valid ? staged_beat2 : head[43:12];
  assign pass_words = staged_valid ? staged_words : words;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (staged_valid) begin
      staged_valid <= !pass_ready;
    end else begin
      staged_valid <= direct && !pass_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (direct && !pass_ready) begin
      staged_beat0 <= beat0;
      staged_beat1 <= beat1;
      staged_beat2 <= head[43:12];
      staged_words <= words;
    end
  end

  // Ready falls as soon as a PASS0 arrives while a PASS is staged, not when its PASS2 does. With a
  // ready latency of two, at most the PASS2 and one beat behind it then need the skid buffer.
  always_ff @(posedge clk) begin
    if (reset) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !(staged_valid && ((pass_started && !pass_taken) || (head_valid && head_type == BEAT_PASS0)));
    end
  end

  skid_bound: assert property (@(posedge clk) disable iff (reset)
    !(skid_push && !skid_remove && skid_count == 2'd2));

endmodule
