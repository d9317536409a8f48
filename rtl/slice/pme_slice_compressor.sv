module pme_slice_compressor (
  input  logic         clk,
  input  logic         reset,

  input  logic         re_valid,
  input  logic [31:0]  re_data,
  input  logic         flush,
  input  logic         open,
  input  logic [1:0]   open_window,
  input  logic [9:0]   open_base,

  output logic         word_valid,
  output logic [119:0] word_data,
  output logic [9:0]   word_address,
  output logic [1:0]   word_window
);

  logic [31:0]  group_re [4];
  logic [1:0]   fill;
  logic [1:0]   fill_start;
  logic         group_full;
  logic         flush_q;
  logic [8:0]   magnitude_q;
  logic [8:0]   magnitude_in;
  logic [8:0]   magnitude_next;

  logic         form;
  logic [2:0]   group_count;
  logic [3:0]   exponent;
  logic [59:0]  group;
  logic [59:0]  low_group;
  logic         has_low;
  logic         emit;
  logic [119:0] emit_data;
  logic [9:0]   write_pointer;
  logic [1:0]   write_window;

  // group collection
  assign fill_start = flush_q ? 2'd0 : fill;

  // ones' complement keeps the fit test free of a carry
  assign magnitude_in = (re_data[30:22] ^ {9{re_data[31]}}) | (re_data[14:6] ^ {9{re_data[15]}});

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 2'd0;
      group_full <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush;
      group_full <= re_valid && (fill_start == 2'd3);
      if (re_valid) begin
        fill <= fill_start + 2'd1;
      end else begin
        fill <= fill_start;
      end
    end
  end

  assign magnitude_next = (fill_start == 2'd0) ? magnitude_in : (magnitude_q | magnitude_in);

  // the exponent is kept up to date with every RE, so the shifters start from a register
  always_ff @(posedge clk) begin
    if (re_valid) begin
      group_re[fill_start] <= re_data;
      magnitude_q <= magnitude_next;
      exponent <= 4'd0;
      for (int k = 0; k < 9; k++) begin
        if (magnitude_next[k]) begin
          exponent <= 4'(k + 1);
        end
      end
    end
  end

  // block floating point
  assign form = group_full || (flush_q && (fill != 2'd0));
  assign group_count = group_full ? 3'd4 : {1'b0, fill};

  always_comb begin
    group = '0;
    group[59:56] = exponent;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < group_count) begin
        group[14*j+7 +: 7] = 7'($signed(group_re[j][31:16]) >>> exponent);
        group[14*j +: 7] = 7'($signed(group_re[j][15:0]) >>> exponent);
      end
    end
  end

  // word assembly
  always_comb begin
    emit = 1'b0;
    emit_data = {60'd0, low_group};
    if (form) begin
      if (has_low) begin
        emit = 1'b1;
        emit_data = {group, low_group};
      end else if (flush_q) begin
        emit = 1'b1;
        emit_data = {60'd0, group};
      end
    end else if (flush_q && has_low) begin
      emit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      has_low <= 1'b0;
    end else if (form && !has_low && !flush_q) begin
      has_low <= 1'b1;
    end else if (emit) begin
      has_low <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form && !has_low) begin
      low_group <= group;
    end
  end

  // word address
  always_ff @(posedge clk) begin
    if (open) begin
      write_pointer <= open_base;
      write_window <= open_window;
    end else if (emit) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_data <= emit_data;
      word_address <= write_pointer;
      word_window <= write_window;
    end
  end

endmodule
