package pme_model_pkg;

  localparam int RING_WORDS = 1024;
  localparam int RING_RES = 8192;
  localparam int GOLD_NC = 1600;
  localparam int GOLD_LENGTH = GOLD_NC + 2 * (4095 + 4095) + 64;

  // a window may open only this many cycles after it became eligible
  localparam int OPEN_SETTLE = 40;

  typedef enum int {
    WINDOW_FREE = 0,
    WINDOW_ARMED = 1,
    WINDOW_OPENING = 2,
    WINDOW_CAPTURING = 3,
    WINDOW_CLOSED = 4
  } window_state_t;

  typedef struct {
    int first_prb;
    int prb_count;
    int comb;
    int comb_offset;
    int first_symbol;
    int symbols;
  } window_program_t;

  typedef struct {
    window_state_t state;
    window_program_t settings;
    int base;
    int count;
    int words;
    int length;
    bit damaged;
    int symbol_index;
    longint eligible_cycle;
    int stamp_slot;
    int stamp_symbol;
    int stamp_index;
    longint stamp_cycle;
    bit stamped;
    longint close_cycle;
  } window_t;

  typedef struct {
    int window;
    int carrier;
    int cell_number;
    int passes;
    int symbols;
    int comb;
    int comb_offset;
    int symbol_sequence;
    int first_symbol;
    int re_offset;
    int res_per_symbol;
    int prs_id;
    int slot;
    int first_index;
    int phase_base;
    int phase_step;
    int deadline;
  } job_t;

  typedef struct {
    bit [63:0] beats[4];
    longint stamp_cycle;
    bit stamped;
    bit unknown_data;
  } report_t;

  function automatic window_program_t decode_window(bit [31:0] word);
    window_program_t settings;
    settings.first_prb = int'(word[8:0]);
    settings.prb_count = int'(word[17:9]);
    settings.comb = word[18] ? 4 : 2;
    settings.comb_offset = int'(word[20:19]);
    settings.first_symbol = int'(word[24:21]);
    settings.symbols = int'(word[28:25]);
    return settings;
  endfunction

  function automatic job_t decode_job(bit [31:0] config_word[5]);
    job_t job;
    job.window = int'(config_word[0][1:0]);
    job.carrier = int'(config_word[0][2]);
    job.cell_number = int'(config_word[0][6:3]);
    job.passes = int'(config_word[0][14:7]);
    job.symbols = int'(config_word[0][18:15]);
    job.comb = config_word[0][19] ? 4 : 2;
    job.comb_offset = int'(config_word[0][21:20]);
    job.symbol_sequence = int'(config_word[0][23:22]);
    job.first_symbol = int'(config_word[0][27:24]);
    job.re_offset = int'(config_word[1][12:0]);
    job.res_per_symbol = int'(config_word[1][24:13]);
    job.prs_id = int'(config_word[2][11:0]);
    job.slot = int'(config_word[2][19:12]);
    job.first_index = int'(config_word[2][31:20]);
    job.phase_base = int'(config_word[3][15:0]);
    job.phase_step = int'(config_word[3][31:16]);
    job.deadline = int'(config_word[4][15:0]);
    return job;
  endfunction

  // comb offset of symbol i
  function automatic int comb_offset_of(int comb, int comb_offset, int symbol);
    int pattern2[2] = '{0, 1};
    int pattern4[4] = '{0, 2, 1, 3};
    int step;
    step = (comb == 4) ? pattern4[symbol % 4] : pattern2[symbol % 2];
    return (comb_offset + step) % comb;
  endfunction

  function automatic longint prs_c_init(int prs_id, int slot, int symbol);
    longint upper;
    longint lower;
    upper = longint'(prs_id / 1024) << 22;
    lower = longint'(14 * slot + symbol + 1) * longint'(2 * (prs_id % 1024) + 1) << 10;
    return (upper + lower + longint'(prs_id % 1024)) % (longint'(1) << 31);
  endfunction

  class gold_bits;
    bit value[];
  endclass

  class pme_model;

    int lags;
    int sine[1024];
    bit x1[];
    gold_bits gold_cache[longint];

    // register file
    bit [31:0] win_config[8];
    bit win_hold[8];
    bit [31:0] job_config[16][5];
    bit [31:0] cell_priority[2];
    bit [15:0] job_busy;
    bit [15:0] job_done;
    bit [15:0] job_lost;
    bit [2:0] events;
    int lane_mismatch[2];
    int dropped_words[2];

    // jobs
    bit job_pending[16];
    bit job_issued[16];
    job_t job_copy[16];
    int order[2][$];

    // gate and scheduler
    window_t windows[2][4];
    int active[2];
    int slot_count[2];
    int symbol_count[2];
    longint core_cycle;
    int ambiguous;

    // buffer
    logic [127:0] ring[2][4][RING_WORDS];
    bit known[2][RING_WORDS];
    int pointer[2];
    int group_values[2][4][4][2];
    int group_fill[2];
    bit [59:0] low_group[2][4];
    bit low_group_full[2];

    function new(int lag_count);
      real angle;
      lags = lag_count;
      for (int k = 0; k < 1024; k++) begin
        angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0;
        sine[k] = int'($floor(511.0 * $sin(angle) + 0.5));
      end
      x1 = new[GOLD_LENGTH];
      for (int n = 0; n < 31; n++) x1[n] = (n == 0);
      for (int n = 0; n + 31 < GOLD_LENGTH; n++) x1[n + 31] = x1[n + 3] ^ x1[n];
      for (int c = 0; c < 2; c++)
        for (int w = 0; w < RING_WORDS; w++)
          known[c][w] = 0;
      clear_registers();
      for (int j = 0; j < 16; j++) job_lost[j] = 0;
      core_reset();
      events = 0;
      ambiguous = 0;
    endfunction

    function int sin_value(int k);
      return sine[k & 1023];
    endfunction

    function int cos_value(int k);
      return sine[(k + 256) & 1023];
    endfunction

    // gold sequence c(n) for one c_init, cached
    function gold_bits gold(longint c_init);
      gold_bits prs_bits;
      bit x2[];
      if (gold_cache.exists(c_init)) return gold_cache[c_init];
      x2 = new[GOLD_LENGTH];
      for (int n = 0; n < 31; n++) x2[n] = c_init[n];
      for (int n = 0; n + 31 < GOLD_LENGTH; n++) x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
      prs_bits = new();
      prs_bits.value = new[GOLD_LENGTH - GOLD_NC];
      for (int n = 0; n < GOLD_LENGTH - GOLD_NC; n++) prs_bits.value[n] = x1[n + GOLD_NC] ^ x2[n + GOLD_NC];
      gold_cache[c_init] = prs_bits;
      return prs_bits;
    endfunction

    // resets

    function void clear_registers();
      for (int i = 0; i < 8; i++) begin
        win_config[i] = 0;
        win_hold[i] = 0;
      end
      for (int j = 0; j < 16; j++)
        for (int k = 0; k < 5; k++)
          job_config[j][k] = 0;
      cell_priority[0] = 0;
      cell_priority[1] = 0;
      job_done = 0;
      job_lost = 0;
      events = 0;
    endfunction

    function void core_reset();
      for (int j = 0; j < 16; j++) begin
        if (job_busy[j]) job_lost[j] = 1;
        job_pending[j] = 0;
        job_issued[j] = 0;
      end
      events[0] = 1;
      job_busy = 0;
      for (int c = 0; c < 2; c++) begin
        order[c].delete();
        for (int w = 0; w < 4; w++) begin
          windows[c][w].state = WINDOW_FREE;
          windows[c][w].count = 0;
          windows[c][w].words = 0;
          windows[c][w].length = 0;
          windows[c][w].damaged = 0;
          windows[c][w].stamped = 0;
          windows[c][w].base = 0;
        end
        active[c] = -1;
        slot_count[c] = 0;
        symbol_count[c] = 0;
        lane_mismatch[c] = 0;
        dropped_words[c] = 0;
        pointer[c] = 0;
        group_fill[c] = 0;
        low_group_full[c] = 0;
      end
      core_cycle = 0;
    endfunction

    function void register_reset();
      clear_registers();
      for (int j = 0; j < 16; j++)
        if (job_pending[j]) begin
          job_pending[j] = 0;
          job_busy[j] = 0;
        end
      for (int c = 0; c < 2; c++)
        for (int w = 0; w < 4; w++)
          if (windows[c][w].state == WINDOW_ARMED) windows[c][w].state = WINDOW_FREE;
      for (int c = 0; c < 2; c++)
        for (int w = 0; w < 4; w++)
          try_release(c, w);
    endfunction

    // register access

    function bit in_block(int address);
      return (address < 'h028) || (address >= 'h040 && address < 'h0C0) || (address >= 'h100 && address < 'h300);
    endfunction

    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
      return value;
    endfunction

    function bit [31:0] strobe_mask(bit [3:0] strobe);
      bit [31:0] mask;
      for (int b = 0; b < 4; b++) mask[8 * b +: 8] = {8{strobe[b]}};
      return mask;
    endfunction

    function int window_res(bit [31:0] word);
      window_program_t settings;
      settings = decode_window(word);
      return settings.symbols * settings.prb_count * (12 / settings.comb);
    endfunction

    function bit [31:0] job_config_mask(int index);
      case (index)
        0: return 32'h0FFF_FFFF;
        1: return 32'h01FF_FFFF;
        2: return 32'hFFFF_FFFF;
        3: return 32'hFFFF_FFFF;
        4: return 32'h0000_FFFF;
        default: return 0;
      endcase
    endfunction

    // returns 1 for SLVERR
    function bit write(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] masked;
      masked = data & strobe_mask(strobe);
      if (!in_block(address)) return 1;
      if (address == 'h000) begin
        for (int j = 0; j < 16; j++)
          if (masked[j]) start_job(j);
      end
      else if (address == 'h008) job_done &= ~masked[15:0];
      else if (address == 'h00C) job_lost &= ~masked[15:0];
      else if (address == 'h010) events &= ~masked[2:0];
      else if (address == 'h020) cell_priority[0] = merge(cell_priority[0], data, strobe);
      else if (address == 'h024) cell_priority[1] = merge(cell_priority[1], data, strobe);
      else if (address >= 'h040 && address < 'h0C0) begin
        int i;
        int c;
        int w;
        bit [31:0] value;
        i = (address - 'h040) / 16;
        c = i / 4;
        w = i % 4;
        case (address % 16)
          0: begin
            value = merge(win_config[i], data, strobe) & 32'h1FFF_FFFF;
            if (window_res(value) > RING_RES) begin
              events[1] = 1;
              return 1;
            end
            win_config[i] = value;
          end
          4: if (strobe[0]) begin
            if (data[0] && windows[c][w].state == WINDOW_FREE) windows[c][w].state = WINDOW_ARMED;
            win_hold[i] = data[1];
            try_release(c, w);
          end
          default: ;
        endcase
      end
      else if (address >= 'h100) begin
        int j;
        int k;
        j = (address - 'h100) / 32;
        k = ((address - 'h100) % 32) / 4;
        if (k < 5) job_config[j][k] = merge(job_config[j][k], data, strobe) & job_config_mask(k);
      end
      return 0;
    endfunction

    // expected read data, the bits that are defined, and the response
    function void read(int address, output bit [31:0] data, output bit [31:0] mask, output bit slverr);
      data = 0;
      mask = 32'hFFFF_FFFF;
      slverr = 0;
      if (!in_block(address)) begin
        slverr = 1;
        return;
      end
      if (address == 'h004) data = {16'h0, job_busy};
      else if (address == 'h008) data = {16'h0, job_done};
      else if (address == 'h00C) data = {16'h0, job_lost};
      else if (address == 'h010) data = {29'h0, events};
      else if (address == 'h014) data = {lane_mismatch[1][15:0], lane_mismatch[0][15:0]};
      else if (address == 'h018) data = {dropped_words[1][15:0], dropped_words[0][15:0]};
      else if (address == 'h020) data = cell_priority[0];
      else if (address == 'h024) data = cell_priority[1];
      else if (address >= 'h040 && address < 'h0C0) begin
        int i;
        window_t window;
        i = (address - 'h040) / 16;
        window = windows[i / 4][i % 4];
        case (address % 16)
          0: data = win_config[i];
          4: data = {30'h0, win_hold[i], window.state == WINDOW_ARMED};
          8: begin
            data[2:0] = 3'(int'(window.state));
            data[16:3] = 14'(window.count);
            data[17] = window.damaged;
            data[27:18] = 10'(window.base);
            case (window.state)
              WINDOW_FREE, WINDOW_ARMED: mask = 32'h7;
              WINDOW_OPENING: mask = 32'h0FFC_0007;
              default: mask = 32'hFFFF_FFFF;
            endcase
          end
          default: ;
        endcase
      end
      else if (address >= 'h100) begin
        int j;
        int k;
        j = (address - 'h100) / 32;
        k = ((address - 'h100) % 32) / 4;
        if (k < 5) data = job_config[j][k];
      end
    endfunction

    // jobs and arbiter

    function void start_job(int j);
      job_t job;
      job = decode_job(job_config[j]);
      if (job_busy[j] || job.passes == 0 || job.symbols == 0 || job.res_per_symbol == 0) begin
        events[2] = 1;
        return;
      end
      job_busy[j] = 1;
      job_pending[j] = 1;
    endfunction

    function int job_priority(int j);
      job_t job;
      job = decode_job(job_config[j]);
      return int'(cell_priority[job.cell_number / 8][4 * (job.cell_number % 8) +: 4]);
    endfunction

    function int deadline_distance(int j);
      job_t job;
      bit [15:0] difference;
      job = decode_job(job_config[j]);
      difference = 16'(job.deadline - slot_count[job.carrier]);
      return int'(signed'(difference));
    endfunction

    function bit eligible(int j, int c);
      job_t job;
      job = decode_job(job_config[j]);
      if (!job_pending[j] || job.carrier != c) return 0;
      return windows[c][job.window].state inside {WINDOW_OPENING, WINDOW_CAPTURING, WINDOW_CLOSED};
    endfunction

    // the job that the arbiter of carrier c takes next; its program is copied here
    function int choose(int c);
      int best;
      best = -1;
      for (int j = 0; j < 16; j++) begin
        if (!eligible(j, c)) continue;
        if (best < 0) best = j;
        else if (job_priority(j) > job_priority(best)) best = j;
        else if (job_priority(j) == job_priority(best) && deadline_distance(j) < deadline_distance(best)) best = j;
      end
      if (best >= 0) begin
        job_pending[best] = 0;
        job_issued[best] = 1;
        job_copy[best] = decode_job(job_config[best]);
        order[c].push_back(best);
      end
      return best;
    endfunction

    function void choose_all(int c);
      while (choose(c) >= 0) ;
    endfunction

    function void finish_job(int j);
      job_busy[j] = 0;
      job_issued[j] = 0;
      job_done[j] = 1;
      try_release(job_copy[j].carrier, job_copy[j].window);
    endfunction

    function bit window_busy(int c, int w);
      for (int j = 0; j < 16; j++)
        if (job_issued[j] && job_copy[j].carrier == c && job_copy[j].window == w) return 1;
        else if (job_pending[j] && decode_job(job_config[j]).carrier == c && decode_job(job_config[j]).window == w) return 1;
      return 0;
    endfunction

    function void try_release(int c, int w);
      if (windows[c][w].state == WINDOW_CLOSED && !win_hold[4 * c + w] && !window_busy(c, w))
        windows[c][w].state = WINDOW_FREE;
    endfunction

    // ingress, one call per clk cycle with the values at the pins

    function void cycle(bit [1:0] gap, bit [7:0] valid, bit [1:0] sym_start, bit [1:0] slot,
                        bit [23:0] re_index, bit [255:0] iq);
      core_cycle++;
      for (int c = 0; c < 2; c++)
        gate(c, gap[c], valid[4 * c +: 4], sym_start[c], slot[c], int'(re_index[12 * c +: 12]), iq[128 * c +: 128]);
    endfunction

    function void gate(int c, bit gap, bit [3:0] valid, bit sym_start, bit slot, int index, bit [127:0] iq);
      bit re;
      int w;

      re = |valid;
      if (re) begin
        if (slot) begin
          slot_count[c] = (slot_count[c] + 1) & 'hFFFF;
          symbol_count[c] = 0;
        end
        else if (sym_start) symbol_count[c] = (symbol_count[c] + 1) & 'hF;
      end

      // end of window; one still opening closes empty at the end of the gap, so no pass waits on it
      w = active[c];
      if (w >= 0 && windows[c][w].state == WINDOW_OPENING && !gap) close_window(c);
      if (w >= 0 && windows[c][w].state == WINDOW_CAPTURING) begin
        if (!gap) close_window(c);
        else if (re && sym_start) begin
          windows[c][w].symbol_index++;
          if (windows[c][w].symbol_index >= windows[c][w].settings.symbols) close_window(c);
        end
      end

      // scheduler takes the lowest armed window
      if (active[c] < 0 && gap) begin
        for (int k = 0; k < 4; k++)
          if (windows[c][k].state == WINDOW_ARMED) begin
            windows[c][k].state = WINDOW_OPENING;
            windows[c][k].settings = decode_window(win_config[4 * c + k]);
            windows[c][k].base = pointer[c];
            windows[c][k].count = 0;
            windows[c][k].words = 0;
            windows[c][k].length = 0;
            windows[c][k].damaged = 0;
            windows[c][k].stamped = 0;
            windows[c][k].eligible_cycle = core_cycle;
            active[c] = k;
            break;
          end
      end

      // window opens at its first symbol
      w = active[c];
      if (w >= 0 && windows[c][w].state == WINDOW_OPENING && gap && re && sym_start &&
          symbol_count[c] == windows[c][w].settings.first_symbol) begin
        if (core_cycle - windows[c][w].eligible_cycle < OPEN_SETTLE) ambiguous++;
        windows[c][w].state = WINDOW_CAPTURING;
        windows[c][w].symbol_index = 0;
        windows[c][w].stamp_slot = slot_count[c];
        windows[c][w].stamp_symbol = symbol_count[c];
        windows[c][w].stamp_index = index;
        windows[c][w].stamp_cycle = core_cycle;
        windows[c][w].stamped = 1;
        group_fill[c] = 0;
        low_group_full[c] = 0;
      end

      // capture
      if (w >= 0 && windows[c][w].state == WINDOW_CAPTURING && re) begin
        window_program_t settings;
        int offset;
        settings = windows[c][w].settings;
        offset = comb_offset_of(settings.comb, settings.comb_offset, windows[c][w].symbol_index);
        if (valid != 4'hF) begin
          if (lane_mismatch[c] < 'hFFFF) lane_mismatch[c]++;
          windows[c][w].damaged = 1;
        end
        else if (index >= 12 * settings.first_prb && index < 12 * (settings.first_prb + settings.prb_count) &&
                 index % settings.comb == offset) begin
          if (windows[c][w].count < RING_RES) begin
            windows[c][w].count++;
            capture(c, iq);
          end
          else windows[c][w].damaged = 1;
        end
      end
    endfunction

    // compressor

    function bit [59:0] compress(int values[4][2]);
      bit [59:0] group;
      int exponent;
      bit fits;
      exponent = 0;
      for (int e = 0; e <= 9; e++) begin
        fits = 1;
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 2; k++)
            if ((values[j][k] >>> e) < -64 || (values[j][k] >>> e) > 63) fits = 0;
        exponent = e;
        if (fits) break;
      end
      group = 0;
      group[59:56] = 4'(exponent);
      for (int j = 0; j < 4; j++) begin
        group[14 * j + 7 +: 7] = 7'(values[j][0] >>> exponent);
        group[14 * j +: 7] = 7'(values[j][1] >>> exponent);
      end
      return group;
    endfunction

    function void capture(int c, bit [127:0] iq);
      for (int a = 0; a < 4; a++) begin
        group_values[c][a][group_fill[c]][0] = int'(signed'(iq[32 * a + 16 +: 16]));
        group_values[c][a][group_fill[c]][1] = int'(signed'(iq[32 * a +: 16]));
      end
      group_fill[c]++;
      if (group_fill[c] == 4) finish_group(c);
    endfunction

    function void finish_group(int c);
      bit [59:0] group[4];
      logic [127:0] word[4];
      for (int a = 0; a < 4; a++) group[a] = compress(group_values[c][a]);
      group_fill[c] = 0;
      if (!low_group_full[c]) begin
        for (int a = 0; a < 4; a++) low_group[c][a] = group[a];
        low_group_full[c] = 1;
        return;
      end
      for (int a = 0; a < 4; a++) word[a] = {8'h0, group[a], low_group[c][a]};
      low_group_full[c] = 0;
      write_word(c, word);
    endfunction

    function void write_word(int c, logic [127:0] word[4]);
      int w;
      int address;
      w = active[c];
      address = (windows[c][w].base + windows[c][w].words) % RING_WORDS;
      windows[c][w].words++;
      if (held_elsewhere(c, w, address)) begin
        if (dropped_words[c] < 'hFFFF) dropped_words[c]++;
        windows[c][w].damaged = 1;
        return;
      end
      for (int a = 0; a < 4; a++) ring[c][a][address] = word[a];
      known[c][address] = 1;
    endfunction

    function bit held_elsewhere(int c, int w, int address);
      for (int k = 0; k < 4; k++) begin
        if (k == w || windows[c][k].state != WINDOW_CLOSED) continue;
        if ((address - windows[c][k].base + RING_WORDS) % RING_WORDS < windows[c][k].length) return 1;
      end
      return 0;
    endfunction

    function void close_window(int c);
      int w;
      w = active[c];
      if (group_fill[c] > 0) begin
        for (int a = 0; a < 4; a++)
          for (int j = group_fill[c]; j < 4; j++) begin
            group_values[c][a][j][0] = 0;
            group_values[c][a][j][1] = 0;
          end
        finish_group(c);
      end
      if (low_group_full[c]) begin
        for (int a = 0; a < 4; a++)
          for (int j = 0; j < 4; j++) begin
            group_values[c][a][j][0] = 0;
            group_values[c][a][j][1] = 0;
          end
        finish_group(c);
      end
      windows[c][w].length = windows[c][w].words;
      windows[c][w].state = WINDOW_CLOSED;
      windows[c][w].close_cycle = core_cycle;
      pointer[c] = (windows[c][w].base + windows[c][w].length) % RING_WORDS;
      active[c] = -1;
      try_release(c, w);
    endfunction

    // replay, correlator, power and combiner

    function report_t predict(int j);
      report_t report;
      job_t job;
      window_t window;
      longint power[4][];
      longint combined;
      longint peak_power[3];
      int peak_id[3];
      int peaks;
      bit incomplete;
      int c;

      job = job_copy[j];
      c = job.carrier;
      window = windows[c][job.window];
      report.unknown_data = 0;
      incomplete = 0;
      peaks = 0;

      for (int a = 0; a < 4; a++) power[a] = new[job.passes * lags];

      for (int p = 0; p < job.passes; p++) begin
        longint acc_i[];
        longint acc_q[];
        int base_phase;
        acc_i = new[lags];
        acc_q = new[lags];
        base_phase = (job.phase_base + p * lags * job.phase_step) & 'hFFFF;
        for (int a = 0; a < 4; a++) begin
          for (int l = 0; l < lags; l++) begin
            acc_i[l] = 0;
            acc_q[l] = 0;
          end
          for (int s = 0; s < job.symbols; s++) begin
            gold_bits prs_bits;
            int offset;
            prs_bits = gold(prs_c_init(job.prs_id, job.slot, job.first_symbol + s));
            offset = comb_offset_of(job.comb, job.comb_offset, job.symbol_sequence + s);
            for (int n = 0; n < job.res_per_symbol; n++) begin
              int i;
              int address;
              int word_address;
              int slot_in_word;
              bit [59:0] group;
              int exponent;
              int m_i;
              int m_q;
              int s_a;
              int s_b;
              int d_i;
              int d_q;
              i = s * job.res_per_symbol + n;
              address = (window.base * 8 + job.re_offset + i) % RING_RES;
              word_address = address / 8;
              slot_in_word = address % 8;
              // reads of a window that still captures wait for their word, so only a closed window gives
              // incomplete reads, and a capturing one must already hold the word in this model
              if (window.state == WINDOW_CLOSED) begin
                if ((word_address - window.base + RING_WORDS) % RING_WORDS >= window.length) incomplete = 1;
              end
              else if ((word_address - window.base + RING_WORDS) % RING_WORDS >= window.words) report.unknown_data = 1;
              if (!known[c][word_address]) report.unknown_data = 1;
              group = slot_in_word < 4 ? ring[c][a][word_address][59:0] : ring[c][a][word_address][119:60];
              exponent = int'(group[59:56]);
              m_i = int'(signed'(group[14 * (slot_in_word % 4) + 7 +: 7]));
              m_q = int'(signed'(group[14 * (slot_in_word % 4) +: 7]));
              s_a = 1 - 2 * int'(prs_bits.value[2 * (job.first_index + n)]);
              s_b = 1 - 2 * int'(prs_bits.value[2 * (job.first_index + n) + 1]);
              d_i = s_a * m_i + s_b * m_q;
              d_q = s_a * m_q - s_b * m_i;
              for (int l = 0; l < lags; l++) begin
                int theta;
                int phi;
                int k;
                longint r_i;
                longint r_q;
                theta = (base_phase + l * job.phase_step) & 'hFFFF;
                phi = int'((longint'(offset + job.comb * n) * longint'(theta)) & 'hFFFF);
                k = phi >> 6;
                r_i = longint'(d_i * cos_value(k) - d_q * sin_value(k));
                r_q = longint'(d_i * sin_value(k) + d_q * cos_value(k));
                acc_i[l] = wrap40(acc_i[l] + (r_i <<< exponent));
                acc_q[l] = wrap40(acc_q[l] + (r_q <<< exponent));
              end
            end
          end
          for (int l = 0; l < lags; l++) begin
            longint high_i;
            longint high_q;
            high_i = acc_i[l] >>> 16;
            high_q = acc_q[l] >>> 16;
            power[a][p * lags + l] = (high_i * high_i + high_q * high_q) >> 4;
          end
        end

        for (int l = 0; l < lags; l++) begin
          int id;
          int position;
          combined = (power[0][p * lags + l] + power[1][p * lags + l] + power[2][p * lags + l] +
                      power[3][p * lags + l]) >> 2;
          id = ((p & 'hFF) << 3) | l;
          position = peaks;
          while (position > 0 && combined > peak_power[position - 1]) position--;
          if (position < 3) begin
            for (int r = (peaks < 3 ? peaks : 2); r > position; r--) begin
              peak_power[r] = peak_power[r - 1];
              peak_id[r] = peak_id[r - 1];
            end
            peak_power[position] = combined;
            peak_id[position] = id;
            if (peaks < 3) peaks++;
          end
        end
      end

      report.beats[0] = {2'b00, 1'(c), 4'(j), window.damaged, incomplete, 11'(peak_id[0]), 44'(peak_power[0])};
      report.beats[1] = {2'b01, 1'(c), 4'(j), 2'(job.window), 16'(window.stamp_slot), 4'(window.stamp_symbol),
                         12'(window.stamp_index), 23'(window.stamp_cycle)};
      report.beats[2] = {2'b10, 1'(c), 4'(j), 2'd1, 11'(peak_id[1]), 44'(peak_power[1])};
      report.beats[3] = {2'b10, 1'(c), 4'(j), 2'd2, 11'(peak_id[2]), 44'(peak_power[2])};
      report.stamp_cycle = window.stamp_cycle;
      report.stamped = window.stamped;
      return report;
    endfunction

    function longint wrap40(longint value);
      return (value <<< 24) >>> 24;
    endfunction

  endclass

endpackage
