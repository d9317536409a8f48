module pme_slice_descrambler (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [11:0] identity,
  input  logic [7:0]  slot,
  input  logic [4:0]  symbol,
  input  logic [11:0] first_index,
  output logic        busy,
  output logic        done,

  input  logic        load,
  input  logic        advance,
  output logic        code_a,
  output logic        code_b
);

  // A jump of N = 1600 + 2 m0 steps is ready 8 + N div 128 + (N mod 128) div 16 + (N mod 16) div 2
  // cycles after its start, 24 to 94 cycles. A symbol shorter than that holds the pass at its end.
  localparam int NC = 1600;
  localparam int LEAP = 128;
  localparam int SHORT_LEAP = 16;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SEED,
    JUMP
  } phase_t;

  phase_t      phase;
  logic        ready;
  logic [11:0] multiplicand;
  logic [10:0] multiplier;
  logic [2:0]  multiply_count;
  logic [12:0] product_high;
  logic [11:0] product_low;
  logic [14:0] partial;
  logic [1:0]  identity_high;
  logic [9:0]  identity_low;
  logic [13:0] steps;
  logic [13:0] leap_size;
  logic [13:0] steps_left;
  logic [61:0] engine;
  logic [61:0] generator;

  // count steps of both registers, x1 in the low half
  function automatic logic [61:0] advance_by(input logic [61:0] state, input int count);
    logic [30:0] x1;
    logic [30:0] x2;
    x1 = state[30:0];
    x2 = state[61:31];
    for (int k = 0; k < count; k++) begin
      x1 = {x1[3] ^ x1[0], x1[30:1]};
      x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
    return {x2, x1};
  endfunction

  // shift-add multiply, two bits a cycle, the low product bits leave at the bottom
  assign partial = 15'(product_high)
                   + (multiplier[0] ? 15'(multiplicand) : 15'd0)
                   + (multiplier[1] ? 15'({multiplicand, 1'b0}) : 15'd0);

  always_comb begin
    if (steps[13:7] != 7'd0) begin
      leap_size = 14'(LEAP);
    end else if (steps[6:4] != 3'd0) begin
      leap_size = 14'(SHORT_LEAP);
    end else begin
      leap_size = 14'd2;
    end
  end

  assign steps_left = steps - leap_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      ready <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= MULTIPLY;
          end else if (load) begin
            ready <= 1'b0;
          end
        end
        MULTIPLY: begin
          if (multiply_count == 3'd5) begin
            phase <= SEED;
          end
        end
        SEED: begin
          phase <= JUMP;
        end
        JUMP: begin
          if (steps_left == 14'd0) begin
            phase <= IDLE;
            ready <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = phase != IDLE;
  assign done = ready;

  // c_init = 2^22 (id div 1024) + 2^10 (14 slot + l + 1)(2 (id mod 1024) + 1) + (id mod 1024)
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        multiplicand <= 12'({slot, 4'd0}) - 12'({slot, 1'b0}) + 12'(symbol) + 12'd1;
        multiplier <= {identity[9:0], 1'b1};
        multiply_count <= 3'd0;
        product_high <= 13'd0;
        identity_high <= identity[11:10];
        identity_low <= identity[9:0];
        steps <= 14'(NC) + {1'b0, first_index, 1'b0};
      end
      MULTIPLY: begin
        product_high <= partial[14:2];
        product_low <= {partial[1:0], product_low[11:2]};
        multiplier <= {2'd0, multiplier[10:2]};
        multiply_count <= multiply_count + 3'd1;
      end
      SEED: begin
        engine <= {product_high[8:0] + {7'd0, identity_high}, product_low, identity_low, 31'd1};
      end
      JUMP: begin
        steps <= steps_left;
        if (steps[13:7] != 7'd0) begin
          engine <= advance_by(engine, LEAP);
        end else if (steps[6:4] != 3'd0) begin
          engine <= advance_by(engine, SHORT_LEAP);
        end else begin
          engine <= advance_by(engine, 2);
        end
      end
    endcase
  end

  // generator, two sequence bits per RE
  always_ff @(posedge clk) begin
    if (load) begin
      generator <= engine;
    end else if (advance) begin
      generator <= advance_by(generator, 2);
    end
  end

  assign code_a = generator[0] ^ generator[31];
  assign code_b = generator[1] ^ generator[32];

  start_idle: assert property (@(posedge clk) disable iff (reset) !start || (phase == IDLE && !ready));
  load_ready: assert property (@(posedge clk) disable iff (reset) !load || ready);

endmodule
