// Behavioural stand-in for pme_slice in the unit testbench of pme_top only.
// It answers the job channel, returns lag beats and counts protocol errors.
module pme_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] cap_data,
  input  logic cap_valid,
  input  logic [47:0] job_data,
  input  logic job_valid,
  output logic job_ready,
  output logic [63:0] lag_data,
  output logic lag_valid,
  input  logic lag_ready,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  import pme_pkg::*;
  import slice_stub_pkg::*;

  int slice_index;
  int errors;

  initial begin
    string path;
    path = $sformatf("%m");
    slice_index = 0;
    // instance names end in the slice number (u_slice_0 .. u_slice_7)
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_slice_") begin
        slice_index = path[i + 8] - "0";
      end
    end
    errors = 0;
  end

  // chains pass straight through, so the testbench can follow the stitching
  assign scan_out = scan_in;

  // input registers
  logic rst_n_q;
  logic reset;
  logic parity;
  logic [31:0] cap_data_q;
  logic cap_valid_q;
  logic [47:0] job_data_q;
  logic job_valid_q;
  logic lag_ready_q;
  logic [1:0] job_ready_history;
  logic [1:0] lag_ready_history;

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    parity <= rst_n_q ? !parity : 1'b0;
    cap_data_q <= cap_data;
    cap_valid_q <= cap_valid && !reset;
    job_data_q <= job_data;
    job_valid_q <= job_valid;
    lag_ready_q <= lag_ready;
    job_ready_history <= {job_ready_history[0], job_ready};
    lag_ready_history <= {lag_ready_history[0], lag_ready};
  end

  // job_ready drops now and then, the same way in every stand-in, to exercise the stations
  int ready_count;

  always_ff @(posedge clk) begin
    ready_count <= reset ? 0 : ready_count + 1;
    job_ready <= !reset && ready_count % 5 != 2;
  end

  // protocol checks of the channels
  always_ff @(posedge clk) begin
    if (!reset && job_valid && !job_ready_history[1]) begin
      errors <= errors + 1;
      $display("slice %0d: job_valid without job_ready two cycles before", slice_index);
    end
  end

  // passes: collected at PASS2, queued, then run one after another
  typedef struct {
    int job;
    int pass;
    bit last_pass;
    bit parity;
    int window;
  } pass_t;

  pass_t collecting;
  pass_t queue [$];
  bit running;
  pass_t current;
  int timer;
  int lag;

  function automatic bit pass_on_window(int window);
    bit found;
    found = running && current.window == window;
    foreach (queue[i]) begin
      found |= queue[i].window == window;
    end
    return found;
  endfunction

  // window commands
  int open_window;
  int captured;
  int window_base [4];
  int window_length [4];
  bit window_damaged [4];
  int opens;
  int closes;
  int releases;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_window <= -1;
      captured <= 0;
      opens <= 0;
      closes <= 0;
      releases <= 0;
    end else begin
      if (cap_valid_q) begin
        if (open_window < 0) begin
          errors <= errors + 1;
          $display("slice %0d: capture outside an open window", slice_index);
        end
        captured <= captured + 1;
      end
      if (job_valid_q) begin
        case (job_data_q[47:44])
          BEAT_OPEN: begin
            open_window <= int'(job_data_q[43:42]);
            window_base[job_data_q[43:42]] <= int'(job_data_q[41:32]);
            captured <= 0;
            opens <= opens + 1;
          end
          BEAT_CLOSE: begin
            if (int'(job_data_q[43:42]) != open_window || int'(job_data_q[41:28]) != captured + int'(cap_valid_q)) begin
              errors <= errors + 1;
              $display("slice %0d: CLOSE of window %0d with count %0d, %0d captured", slice_index,
                job_data_q[43:42], job_data_q[41:28], captured + int'(cap_valid_q));
            end
            window_length[job_data_q[43:42]] <= int'(job_data_q[41:28]);
            window_damaged[job_data_q[43:42]] <= job_data_q[27];
            open_window <= -1;
            closes <= closes + 1;
          end
          BEAT_RELEASE: begin
            releases <= releases + 1;
            if (pass_on_window(int'(job_data_q[43:42]))) begin
              errors <= errors + 1;
              $display("slice %0d: RELEASE of window %0d under a pass", slice_index, job_data_q[43:42]);
            end
          end
          default: begin
          end
        endcase
      end
    end
  end


  always_ff @(posedge clk) begin
    if (reset) begin
      queue.delete();
      running <= 1'b0;
      lag_valid <= 1'b0;
      lag <= 0;
      timer <= 0;
    end else begin
      if (job_valid_q) begin
        case (job_data_q[47:44])
          BEAT_PASS0: begin
            collecting.window <= int'(job_data_q[43:42]);
            collecting.job <= int'(job_data_q[7:4]);
            collecting.last_pass <= job_data_q[3];
            collecting.parity <= job_data_q[2];
          end
          BEAT_PASS1: begin
            collecting.pass <= int'(job_data_q[7:0]);
          end
          BEAT_PASS2: begin
            queue.push_back(collecting);
            if (queue.size() + int'(running) > 2) begin
              errors <= errors + 1;
              $display("slice %0d: more than two passes outstanding", slice_index);
            end
          end
          default: begin
          end
        endcase
      end

      lag_valid <= 1'b0;
      if (!running && queue.size() > 0) begin
        current <= queue.pop_front();
        running <= 1'b1;
        timer <= -1;
        lag <= 0;
      end else if (running && timer < 0) begin
        timer <= stub_pass_cycles(current.job, current.pass);
      end else if (running && timer > 0) begin
        timer <= timer - 1;
      end else if (running) begin
        // ready latency two, and the last lag only on the carrier's parity
        if (lag_ready_q && (lag != LAGS - 1 || !parity == current.parity)) begin
          lag_valid <= 1'b1;
          lag_data <= {current.parity, 8'(current.pass), 1'b0, window_damaged[current.window], current.last_pass,
            4'(current.job), lag == LAGS - 1, 3'(lag), stub_power(slice_index, current.job, current.pass, lag)};
          if (lag == LAGS - 1) begin
            running <= 1'b0;
          end
          lag <= lag + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && lag_valid && !lag_ready_history[1]) begin
      errors <= errors + 1;
      $display("slice %0d: lag_valid without lag_ready two cycles before", slice_index);
    end
  end

endmodule
