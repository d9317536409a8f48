module pme_top_window
  import pme_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic axi_reset,
  input  logic test_enable,

  input  logic [3:0] lane_valid,
  input  logic symbol_start,
  input  logic slot_start,
  input  logic [11:0] re_index,
  input  logic gap,
  input  logic [22:0] core_cycle,

  input  logic [3:0] arm,
  input  logic [3:0][28:0] window_config,
  input  logic [3:0] window_hold,
  input  logic [3:0] window_busy,

  output logic command_request,
  output logic [47:0] command_beat,
  input  logic command_room,
  input  logic channel_idle,
  output logic open_waiting,

  output logic cap_valid,
  output logic stamp_valid,
  output logic [1:0] stamp_window,
  output logic [54:0] stamp,

  output logic [15:0] slot_count,
  output logic [3:0][2:0] window_state,
  output logic [3:0][13:0] window_count,
  output logic [3:0] window_damaged,
  output logic [3:0][9:0] window_base,
  output logic [15:0] lane_mismatch,
  output logic [15:0] dropped_words
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] OPENING = 3'd2;
  localparam logic [2:0] CAPTURING = 3'd3;
  localparam logic [2:0] CLOSED = 3'd4;

  // slot and symbol counts
  logic [3:0] symbol_count;
  logic re_cycle;
  logic all_valid;
  logic [15:0] slot_next;
  logic [3:0] symbol_next;

  assign re_cycle = |lane_valid;
  assign all_valid = &lane_valid;
  assign slot_next = slot_count + {15'd0, re_cycle && slot_start};
  assign symbol_next = (re_cycle && slot_start) ? 4'd0 : symbol_count + {3'd0, re_cycle && symbol_start};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
      symbol_count <= '0;
    end else begin
      slot_count <= slot_next;
      symbol_count <= symbol_next;
    end
  end

  // program of the active window
  logic active;
  logic [1:0] active_window;
  logic accepted;
  logic [8:0] first_prb;
  logic [8:0] prb_count;
  logic comb;
  logic [1:0] comb_offset;
  logic [3:0] first_symbol;
  logic [3:0] symbols;
  logic [13:0] range_low;
  logic [13:0] range_high;
  logic [3:0] symbol_index;

  // the gate opens at least three cycles after the copy, so the bounds lag it by one
  always_ff @(posedge clk) begin
    range_low <= 14'(first_prb) * 14'd12;
    range_high <= (14'(first_prb) + 14'(prb_count)) * 14'd12;
  end

  // gate
  logic opening;
  logic capturing;
  logic first_re;
  logic symbol_step;
  logic [4:0] index_next;
  logic gap_end;
  logic close_now;
  logic in_window;
  logic [1:0] index;
  logic [1:0] koff;
  logic comb_match;
  logic in_range;
  logic wanted;
  logic [13:0] active_count;
  logic capture;
  logic overflow;
  logic mismatch;

  assign opening = active && window_state[active_window] == OPENING;
  assign capturing = active && window_state[active_window] == CAPTURING;
  assign first_re = opening && accepted && gap && re_cycle && symbol_start && symbol_next == first_symbol;
  assign symbol_step = capturing && re_cycle && symbol_start;
  assign index_next = {1'b0, symbol_index} + 5'd1;
  assign gap_end = active && !gap;
  assign close_now = gap_end || (first_re && symbols == 4'd0) || (symbol_step && index_next == {1'b0, symbols});
  assign in_window = (first_re || capturing) && !close_now;
  assign index = first_re ? 2'd0 : (symbol_step ? index_next[1:0] : symbol_index[1:0]);
  assign koff = comb ? comb_offset + {index[0], index[1]} : {1'b0, comb_offset[0] ^ index[0]};
  assign comb_match = comb ? re_index[1:0] == koff : re_index[0] == koff[0];
  assign in_range = {2'b00, re_index} >= range_low && {2'b00, re_index} < range_high;
  assign wanted = in_window && all_valid && in_range && comb_match;
  assign active_count = window_count[active_window];
  assign capture = wanted && active_count != 14'(RING_RES);
  assign overflow = wanted && active_count == 14'(RING_RES);
  assign mismatch = in_window && re_cycle && !all_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_valid <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      cap_valid <= capture;
      stamp_valid <= first_re;
    end
  end

  pme_top_gated_register #(.WIDTH(57)) u_stamp (
    .clk(clk),
    .test_enable(test_enable),
    .enable(first_re),
    .d({active_window, slot_next, symbol_next, re_index, core_cycle}),
    .q({stamp_window, stamp})
  );

  // write pointer mirror
  logic [12:0] pointer;
  logic word_event;
  logic [$clog2(RING_WORDS)-1:0] word_address;
  logic [1:0] word_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      word_event <= 1'b0;
    end else begin
      word_event <= (capture && pointer[2:0] == 3'd7) || (close_now && pointer[2:0] != 3'd0);
      if (close_now) begin
        pointer <= {pointer[12:3] + {9'd0, pointer[2:0] != 3'd0}, 3'd0};
      end else if (capture) begin
        pointer <= pointer + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_address <= pointer[12:3];
    word_window <= active_window;
  end

  // drop of a word over another held window, whose length is its count rounded up to words
  logic [3:0] word_inside;
  logic drop;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      word_inside[w] = window_state[w] == CLOSED && word_window != 2'(w) && {1'b0, word_address - window_base[w], 3'b000} < window_count[w];
    end
  end

  assign drop = word_event && word_inside != 4'd0;

  // status counters, one cycle behind their events
  logic mismatch_seen;
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (reset || axi_reset) begin
      mismatch_seen <= 1'b0;
      drop_seen <= 1'b0;
      lane_mismatch <= '0;
      dropped_words <= '0;
    end else begin
      mismatch_seen <= mismatch;
      drop_seen <= drop;
      if (mismatch_seen && lane_mismatch != 16'hffff) begin
        lane_mismatch <= lane_mismatch + 16'd1;
      end
      if (drop_seen && dropped_words != 16'hffff) begin
        dropped_words <= dropped_words + 16'd1;
      end
    end
  end

  // commands, close first, then release, then open
  logic close_pending;
  logic close_hold;
  logic [1:0] close_window;
  logic [3:0] releasable;
  logic [3:0] armed;
  logic [1:0] release_window;
  logic [1:0] open_window;
  logic close_request;
  logic release_request;
  logic open_request;
  logic open_accept;
  logic [3:0] hold;

  // hold bits of the register file, retimed into clk
  always_ff @(posedge clk) begin
    hold <= window_hold;
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      releasable[w] = window_state[w] == CLOSED && !hold[w] && !window_busy[w] && !(close_pending && close_window == 2'(w));
      armed[w] = window_state[w] == ARMED;
    end
  end

  assign release_window = releasable[0] ? 2'd0 : releasable[1] ? 2'd1 : releasable[2] ? 2'd2 : 2'd3;
  assign open_window = armed[0] ? 2'd0 : armed[1] ? 2'd1 : armed[2] ? 2'd2 : 2'd3;

  // close_hold gives the drop check of the flushed word one cycle before the CLOSE beat
  assign close_request = close_pending && !close_hold;
  assign release_request = releasable != 4'd0;
  assign open_request = !active && !close_pending && gap && armed != 4'd0 && !axi_reset;
  assign open_accept = command_room && open_request && !close_request && !release_request;
  assign command_request = close_request || release_request || open_request;
  assign open_waiting = active && !accepted;

  always_comb begin
    if (close_request) begin
      command_beat = {BEAT_CLOSE, close_window, window_count[close_window], window_damaged[close_window], 27'd0};
    end else if (release_request) begin
      command_beat = {BEAT_RELEASE, release_window, 42'd0};
    end else begin
      command_beat = {BEAT_OPEN, open_window, pointer[12:3], 32'd0};
    end
  end

  // window states
  always_ff @(posedge clk) begin
    if (reset) begin
      window_state <= '0;
      window_count <= '0;
      window_damaged <= '0;
      window_base <= '0;
      active <= 1'b0;
      active_window <= '0;
      accepted <= 1'b0;
      symbol_index <= '0;
      close_pending <= 1'b0;
      close_hold <= 1'b0;
      close_window <= '0;
    end else begin
      close_hold <= 1'b0;

      for (int w = 0; w < WINDOWS; w++) begin
        if (arm[w] && window_state[w] == FREE) begin
          window_state[w] <= ARMED;
        end
        if (axi_reset && window_state[w] == ARMED) begin
          window_state[w] <= FREE;
        end
      end

      if (active && channel_idle) begin
        accepted <= 1'b1;
      end

      if (first_re) begin
        window_state[active_window] <= CAPTURING;
        symbol_index <= '0;
      end else if (symbol_step) begin
        symbol_index <= index_next[3:0];
      end

      for (int w = 0; w < WINDOWS; w++) begin
        if (capture && active_window == 2'(w)) begin
          window_count[w] <= window_count[w] + 14'd1;
        end
      end
      if (overflow || mismatch) begin
        window_damaged[active_window] <= 1'b1;
      end
      if (drop) begin
        window_damaged[word_window] <= 1'b1;
      end

      if (close_now) begin
        window_state[active_window] <= CLOSED;
        active <= 1'b0;
        close_pending <= 1'b1;
        close_hold <= 1'b1;
        close_window <= active_window;
      end

      if (command_room && close_request) begin
        close_pending <= 1'b0;
      end
      if (command_room && !close_request && release_request) begin
        window_state[release_window] <= FREE;
      end
      if (open_accept) begin
        window_state[open_window] <= OPENING;
        window_base[open_window] <= pointer[12:3];
        window_count[open_window] <= '0;
        window_damaged[open_window] <= 1'b0;
        active <= 1'b1;
        active_window <= open_window;
        accepted <= 1'b0;
      end
    end
  end

  pme_top_gated_register #(.WIDTH(29)) u_program (
    .clk(clk),
    .test_enable(test_enable),
    .enable(open_accept),
    .d(window_config[open_window]),
    .q({symbols, first_symbol, comb_offset, comb, prb_count, first_prb})
  );

endmodule
