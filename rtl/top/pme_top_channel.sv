module pme_top_channel (
  input  logic clk,
  input  logic reset,

  input  logic command_request,
  input  logic [47:0] command_beat,
  output logic command_room,
  input  logic pass_request,
  input  logic [47:0] pass_beat,
  input  logic pass_block,
  output logic pass_accept,

  input  logic [3:0] credit,
  output logic idle,
  output logic beat_valid,
  output logic [47:0] beat
);

  // one beat of credit per station, returned when the station presents the beat
  logic [3:0] credit_q;
  logic [3:0] free;
  logic ready;

  // Each source hands its beat to a holding register of its own, so an accept
  // depends on that register alone and never on the other source. A pass still
  // waits while the scheduler asks, which keeps window commands ahead of it.
  logic command_accept;
  logic command_held;
  logic [47:0] command_slot;
  logic pass_held;
  logic [47:0] pass_slot;
  logic send_command;
  logic send_pass;

  assign command_room = !command_held;
  assign command_accept = command_request && !command_held;
  assign pass_accept = pass_request && !pass_held;
  assign ready = free == 4'hf;
  assign idle = ready && !command_held;
  assign send_command = ready && command_held;
  assign send_pass = ready && !command_held && !command_request && pass_held && !pass_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
      free <= 4'hf;
      beat_valid <= 1'b0;
      command_held <= 1'b0;
      pass_held <= 1'b0;
    end else begin
      credit_q <= credit;
      free <= send_command || send_pass ? 4'h0 : free | credit_q;
      beat_valid <= send_command || send_pass;
      command_held <= command_accept || (command_held && !send_command);
      pass_held <= pass_accept || (pass_held && !send_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_slot <= command_beat;
    end
    if (pass_accept) begin
      pass_slot <= pass_beat;
    end
    if (send_command || send_pass) begin
      beat <= send_command ? command_slot : pass_slot;
    end
  end

endmodule
