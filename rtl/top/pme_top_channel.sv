module pme_top_channel (
  input  logic clk,
  input  logic reset,

  input  logic command_request,
  input  logic [47:0] command_beat,
  output logic command_accept,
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
  logic send;

  assign idle = free == 4'hf;
  assign command_accept = idle && command_request;
  assign pass_accept = idle && !command_request && pass_request && !pass_block;
  assign send = command_accept || pass_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= '0;
      free <= 4'hf;
      beat_valid <= 1'b0;
    end else begin
      credit_q <= credit;
      free <= send ? 4'h0 : free | credit_q;
      beat_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      beat <= command_request ? command_beat : pass_beat;
    end
  end

endmodule
