module pme_top_ingress (
  input  logic clk,
  input  logic reset,

  input  logic [255:0] ing_iq,
  input  logic [7:0] ing_valid,
  input  logic [1:0] ing_sym_start,
  input  logic [23:0] ing_re_index,
  input  logic [1:0] ing_slot,
  input  logic [1:0] ing_gap,

  output logic [7:0] lane_valid,
  output logic [1:0] symbol_start,
  output logic [23:0] re_index,
  output logic [1:0] slot_start,
  output logic [1:0] gap,
  output logic [255:0] gate_data,
  output logic [22:0] core_cycle
);

  logic [255:0] iq;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      gap <= '0;
    end else begin
      lane_valid <= ing_valid;
      gap <= ing_gap;
    end
  end

  always_ff @(posedge clk) begin
    iq <= ing_iq;
    symbol_start <= ing_sym_start;
    re_index <= ing_re_index;
    slot_start <= ing_slot;
  end

  // gate register, data half
  always_ff @(posedge clk) begin
    gate_data <= iq;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_cycle <= '0;
    end else begin
      core_cycle <= core_cycle + 23'd1;
    end
  end

endmodule
