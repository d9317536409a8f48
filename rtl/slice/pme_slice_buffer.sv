module pme_slice_buffer
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         cap_valid,
  input  logic [31:0]  cap_data,

  input  logic         open,
  input  logic         close,
  input  logic         release_window,
  input  logic [1:0]   command_window,
  input  logic [9:0]   open_base,
  input  logic [13:0]  close_count,
  input  logic         close_damaged,

  input  logic         load,
  input  logic [1:0]   load_window,
  input  logic [9:0]   load_offset,
  input  logic [12:0]  load_words,
  output logic         reader_idle,

  output logic         head_valid,
  output logic [119:0] head_word,
  output logic         head_incomplete,
  input  logic         pop,

  output logic [3:0]   damaged
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;

  // the word being replayed and two more
  localparam int AHEAD = 3;

  // window table
  logic [1:0]   state [WINDOWS];
  logic [9:0]   base [WINDOWS];
  logic [10:0]  length [WINDOWS];
  logic [10:0]  committed [WINDOWS];

  // capture
  logic         capture_active;
  logic [1:0]   capture_window;
  logic [13:0]  capture_count;
  logic         window_active;
  logic [1:0]   window_now;
  logic         at_limit;
  logic         accept;
  logic         overflow;
  logic         flush;

  logic         word_valid;
  logic [119:0] word_data;
  logic [9:0]   word_address;
  logic [1:0]   word_window;
  logic         word_drop;

  // write buffer
  logic [119:0] write_data [2];
  logic [9:0]   write_address [2];
  logic [1:0]   write_window [2];
  logic         write_drop [2];
  logic         write_stale [2];
  logic         stale_now [2];
  logic         stale_push;
  logic [1:0]   write_count;
  logic         write_busy;
  logic         write_go;
  logic         retire;
  logic         write_push;

  // reader
  logic         reader_active;
  logic [1:0]   reader_window;
  logic [9:0]   reader_offset;
  logic [9:0]   reader_address;
  logic [12:0]  reader_remaining;
  logic         beyond;
  logic         written;
  logic         read_go;
  logic [1:0]   credit;
  logic         read_stage [2];
  logic [1:0]   read_bank [2];
  logic         read_incomplete [2];

  // sram ports
  logic [7:0]   ram_address;
  logic [3:0]   ram_enable;
  logic         ram_write;
  logic [127:0] ram_read [4];

  // read-ahead
  logic [119:0] ahead_word [AHEAD];
  logic         ahead_incomplete [AHEAD];
  logic [1:0]   ahead_count;
  logic [1:0]   ahead_slot;

  // An RE that reaches the capture register with its OPEN already belongs to the window, because
  // the gate may open the window right behind the command.
  assign window_active = open || capture_active;
  assign window_now = open ? command_window : capture_window;
  assign at_limit = !open && capture_count[13];
  assign accept = cap_valid && window_active && !at_limit;
  assign overflow = cap_valid && window_active && at_limit;
  assign flush = close && capture_active && (command_window == capture_window);

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_active <= 1'b0;
    end else if (open) begin
      capture_active <= 1'b1;
    end else if (flush) begin
      capture_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      capture_window <= command_window;
      capture_count <= 14'(accept);
    end else if (accept) begin
      capture_count <= capture_count + 14'd1;
    end
  end

  pme_slice_compressor u_compressor (
    .clk          (clk),
    .reset        (reset),
    .re_valid     (accept),
    .re_data      (cap_data),
    .flush        (flush),
    .open         (open),
    .open_window  (command_window),
    .open_base    (open_base),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_address (word_address),
    .word_window  (word_window)
  );

  // drop over held windows
  always_comb begin
    word_drop = 1'b0;
    for (int h = 0; h < WINDOWS; h++) begin
      if (2'(h) != word_window && state[h] == CLOSED && {1'b0, word_address - base[h]} < length[h]) begin
        word_drop = 1'b1;
      end
    end
  end

  // window table
  assign retire = write_busy || (write_count != 2'd0 && write_drop[0]);

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (reset) begin
        state[w] <= FREE;
        damaged[w] <= 1'b0;
        committed[w] <= 11'd0;
      end else if (open && command_window == 2'(w)) begin
        state[w] <= CAPTURING;
        damaged[w] <= 1'b0;
        committed[w] <= 11'd0;
      end else begin
        if (close && command_window == 2'(w)) begin
          state[w] <= CLOSED;
        end
        if (release_window && command_window == 2'(w)) begin
          state[w] <= FREE;
        end
        if ((close && close_damaged && command_window == 2'(w))
            || (overflow && window_now == 2'(w))
            || (word_valid && word_drop && word_window == 2'(w))) begin
          damaged[w] <= 1'b1;
        end
        if (retire && write_window[0] == 2'(w) && !write_stale[0]) begin
          committed[w] <= committed[w] + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (open && command_window == 2'(w)) begin
        base[w] <= open_base;
      end
      if (close && command_window == 2'(w)) begin
        length[w] <= 11'((15'(close_count) + 15'd7) >> 3);
      end
    end
  end

  // write buffer
  assign write_push = word_valid;

  // A word still waiting here when its window is opened again is written all the same, but it does not
  // count as committed for the new opening, or the reader would run ahead of the capture.
  assign stale_push = open && (word_window == command_window);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stale_now[k] = write_stale[k] || (open && write_window[k] == command_window);
    end
  end

  assign write_go = (write_count != 2'd0) && !write_drop[0] && !write_busy && !read_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= 2'd0;
      write_busy <= 1'b0;
    end else begin
      write_count <= write_count + 2'(write_push) - 2'(retire);
      write_busy <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    write_stale[0] <= stale_now[0];
    write_stale[1] <= stale_now[1];
    if (retire) begin
      write_data[0] <= write_data[1];
      write_address[0] <= write_address[1];
      write_window[0] <= write_window[1];
      write_drop[0] <= write_drop[1];
      write_stale[0] <= stale_now[1];
    end
    if (write_push) begin
      if (write_count == 2'd0 || (write_count == 2'd1 && retire)) begin
        write_data[0] <= word_data;
        write_address[0] <= word_address;
        write_window[0] <= word_window;
        write_drop[0] <= word_drop;
        write_stale[0] <= stale_push;
      end else begin
        write_data[1] <= word_data;
        write_address[1] <= word_address;
        write_window[1] <= word_window;
        write_drop[1] <= word_drop;
        write_stale[1] <= stale_push;
      end
    end
  end

  // reader and overtake
  assign beyond = (state[reader_window] != CAPTURING) && ({1'b0, reader_offset} >= length[reader_window]);
  assign written = committed[reader_window] > {1'b0, reader_offset};
  assign read_go = reader_active && (credit < 2'(AHEAD)) && (beyond || written);

  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
    end else if (load) begin
      reader_active <= 1'b1;
    end else if (read_go && reader_remaining == 13'd1) begin
      reader_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      reader_window <= load_window;
      reader_offset <= load_offset;
      reader_address <= base[load_window] + load_offset;
      reader_remaining <= load_words;
    end else if (read_go) begin
      reader_offset <= reader_offset + 10'd1;
      reader_address <= reader_address + 10'd1;
      reader_remaining <= reader_remaining - 13'd1;
    end
  end

  assign reader_idle = !reader_active;

  // sram access, read first
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 4'd0;
      ram_write <= 1'b0;
    end else if (read_go) begin
      ram_enable <= 4'd1 << reader_address[9:8];
      ram_write <= 1'b0;
    end else if (write_go) begin
      ram_enable <= 4'd1 << write_address[0][9:8];
      ram_write <= 1'b1;
    end else begin
      ram_enable <= 4'd0;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      ram_address <= reader_address[7:0];
    end else if (write_go) begin
      ram_address <= write_address[0][7:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_ram
    pme_sram u_sram (
      .clk        (clk),
      .enable     (ram_enable[b]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data ({8'd0, write_data[0]}),
      .read_data  (ram_read[b])
    );
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage[0] <= 1'b0;
      read_stage[1] <= 1'b0;
    end else begin
      read_stage[0] <= read_go;
      read_stage[1] <= read_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= reader_address[9:8];
    read_incomplete[0] <= beyond;
    read_bank[1] <= read_bank[0];
    read_incomplete[1] <= read_incomplete[0];
  end

  // read-ahead, counted with the reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 2'd0;
      ahead_count <= 2'd0;
    end else begin
      credit <= credit + 2'(read_go) - 2'(pop);
      ahead_count <= ahead_count + 2'(read_stage[1]) - 2'(pop);
    end
  end

  assign ahead_slot = ahead_count - 2'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < AHEAD; k++) begin
      if (read_stage[1] && ahead_slot == 2'(k)) begin
        ahead_word[k] <= ram_read[read_bank[1]][119:0];
        ahead_incomplete[k] <= read_incomplete[1];
      end else if (pop && k < AHEAD - 1) begin
        ahead_word[k] <= ahead_word[k+1];
        ahead_incomplete[k] <= ahead_incomplete[k+1];
      end
    end
  end

  assign head_valid = ahead_count != 2'd0;
  assign head_word = ahead_word[0];
  assign head_incomplete = ahead_incomplete[0];

  pop_valid: assert property (@(posedge clk) disable iff (reset) !pop || head_valid);
  write_room: assert property (@(posedge clk) disable iff (reset) !(write_push && !retire && write_count == 2'd2));
  load_idle: assert property (@(posedge clk) disable iff (reset) !load || !reader_active);

endmodule
