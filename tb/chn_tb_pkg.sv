// ============================================================================
// chn_tb_pkg.sv  Testbench case fields and block scoreboard
// ============================================================================

package chn_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_CTRL            = 8'h01;
  localparam logic [7:0] ADDR_LINE_LEN        = 8'h02;
  localparam logic [7:0] ADDR_RSET            = 8'h03;
  localparam logic [7:0] ADDR_RSHIFT          = 8'h04;
  localparam logic [7:0] ADDR_QUANT           = 8'h05;
  localparam logic [7:0] ADDR_CHAN_SHIFT      = 8'h06;
  localparam logic [7:0] ADDR_STATUS          = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE      = 8'h09;
  localparam logic [7:0] ADDR_SETS_BUSY       = 8'h0A;
  localparam logic [7:0] ADDR_LINES_ACCEPTED  = 8'h0B;
  localparam logic [7:0] ADDR_LINES_DROPPED   = 8'h0C;
  localparam logic [7:0] ADDR_LINES_IGNORED   = 8'h0D;
  localparam logic [7:0] ADDR_SAMPLES_DROPPED = 8'h0E;
  localparam logic [7:0] ADDR_STRAY_SAMPLES   = 8'h0F;
  localparam logic [7:0] ADDR_LINES_SHORT     = 8'h10;
  localparam logic [7:0] ADDR_QUEUE           = 8'h11;
  localparam logic [7:0] ADDR_REPLICA_ADDR    = 8'h18;
  localparam logic [7:0] ADDR_REPLICA_DATA    = 8'h19;
  localparam logic [7:0] ADDR_COEF_FIRST      = 8'h20;
  localparam logic [7:0] ADDR_END             = 8'hFF;

  localparam int STATUS_OVERFLOW     = 0;
  localparam int STATUS_QUEUE_FULL   = 1;
  localparam int STATUS_SHORT_LINE   = 2;
  localparam int STATUS_STRAY        = 3;
  localparam int STATUS_CFG_ERROR    = 4;
  localparam int STATUS_SET_CONFLICT = 5;
  localparam int STATUS_SET_FREE     = 6;
  localparam logic [31:0] STATUS_MASK = 32'h0000_007F;

  localparam int LINE_LEN_RESET = 12288;
  localparam int BUDGET_RESET   = 4;

  // Counter order of counts.hex, STATUS last
  localparam logic [7:0] COUNT_ADDRESS [7] = '{ADDR_LINES_ACCEPTED, ADDR_LINES_DROPPED, ADDR_LINES_IGNORED,
                                              ADDR_SAMPLES_DROPPED, ADDR_STRAY_SAMPLES, ADDR_LINES_SHORT,
                                              ADDR_STATUS};
  localparam string COUNT_NAME [7] = '{"LINES_ACCEPTED", "LINES_DROPPED", "LINES_IGNORED",
                                       "SAMPLES_DROPPED", "STRAY_SAMPLES", "LINES_SHORT", "STATUS"};

  // Field bits that read back as written
  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      ADDR_CTRL:         return 32'h0000_0001;
      ADDR_LINE_LEN:     return 32'h0000_3FFF;
      ADDR_RSET:         return 32'h0000_0001;
      ADDR_RSHIFT:       return 32'h0000_001F;
      ADDR_QUANT:        return 32'h0000_00F7;
      ADDR_CHAN_SHIFT:   return 32'h0000_001F;
      ADDR_STATUS:       return STATUS_MASK;
      ADDR_IRQ_ENABLE:   return STATUS_MASK;
      ADDR_SETS_BUSY:    return 32'h0000_0003;
      ADDR_QUEUE:        return 32'h0000_FF0F;
      ADDR_REPLICA_ADDR: return 32'h0000_00FF;
      default:           return (address >= ADDR_COEF_FIRST && address < 8'h40) ? 32'hFFFF_FFFF
                                : (address >= ADDR_LINES_ACCEPTED && address <= ADDR_LINES_SHORT) ? 32'h0000_FFFF
                                : 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_LINE_LEN: return LINE_LEN_RESET;
      ADDR_QUANT:    return BUDGET_RESET;
      default:       return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // lines.hex entry
  // --------------------------------------------------------------------------
  typedef struct {
    int length;
    bit replica_set;
    int rshift;
    int budget;
    int gain;
    int chan_shift;
    int count;
    bit no_sol;
    bit reset_before;
    bit unconfigured;
    bit disabled;
    bit checkpoint;
    bit trial;
    int gap;
  } line_entry_t;

  function automatic line_entry_t decode_line(logic [79:0] value);
    line_entry_t entry;
    entry.length       = int'(value[13:0]);
    entry.replica_set  = value[14];
    entry.rshift       = int'(value[19:15]);
    entry.budget       = int'(value[22:20]);
    entry.gain         = int'(value[26:23]);
    entry.chan_shift   = int'(value[31:27]);
    entry.count        = int'(value[45:32]);
    entry.no_sol       = value[46];
    entry.reset_before = value[47];
    entry.unconfigured = value[48];
    entry.disabled     = value[49];
    entry.checkpoint   = value[50];
    entry.trial        = value[51];
    entry.gap          = int'(value[79:64]);
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Block header
  // --------------------------------------------------------------------------
  function automatic int header_width(logic [31:0] header);    return int'(header[31:29]); endfunction
  function automatic int header_exponent(logic [31:0] header); return int'(header[28:25]); endfunction
  function automatic int header_band(logic [31:0] header);     return int'(header[24:22]); endfunction
  function automatic int header_stored(logic [31:0] header);   return int'(header[21:16]); endfunction
  function automatic int header_line(logic [31:0] header);     return int'(header[15:8]);  endfunction
  function automatic int header_block(logic [31:0] header);    return int'(header[5:0]);   endfunction

  function automatic string describe(logic [31:0] header);
    return $sformatf("line %0d subband %0d block %0d (header %08x)", header_line(header),
                     header_band(header), header_block(header), header);
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // Expected blocks are grouped by core reset, because line numbers restart at
  // 0 after each one. A subband line is keyed by (group, line, subband), and
  // its blocks must arrive in order.
  class chn_scoreboard;

    int taps = 0;
    bit drop_rule = 0;
    int exact_from [int];

    logic [31:0] words [$];
    int block_start [$];
    int group_count = 0;

    int key_first [int];
    int key_count [int];
    int key_next [int];
    int key_stored [int];
    bit key_dropped [int];

    int     line_left [int];
    int     line_stored [int];
    longint line_done [int];

    int     received_blocks = 0;
    longint drop_total = 0;
    longint expected_stored = 0;
    longint received_stored = 0;
    int     whole_drops = 0;
    int     cut_lines = 0;
    int     zero_blocks = 0;

    function int key(int group, int line, int band);
      return (group << 11) | (line << 3) | band;
    endfunction

    function int line_key(int group, int line);
      return (group << 8) | line;
    endfunction

    // Walk the headers of expected.hex and index every block
    function string build();
      int position = 0;
      int group = 0;
      int last_line = -1;
      int last_order = -1;
      group_count = 0;
      while (position < words.size()) begin
        logic [31:0] header = words[position];
        int width = header_width(header);
        int line = header_line(header);
        int band = header_band(header);
        int block = header_block(header);
        int order = band * 64 + block;
        int k;
        int lk;

        if (width < 2 || width > 6)
          return $sformatf("expected.hex word %0d: header %08x has WIDTH %0d", position, header, width);
        if (position + 1 + 2 * width > words.size())
          return $sformatf("expected.hex ends inside the block at word %0d", position);

        if (last_line >= 0 && !(line == last_line && order > last_order)) begin
          if (line != (last_line + 1) % 256) begin
            if (line != 0)
              return $sformatf("expected.hex word %0d: line %0d follows line %0d", position, line, last_line);
            group++;
          end
        end
        last_line = line;
        last_order = order;

        k = key(group, line, band);
        if (!key_count.exists(k)) begin
          key_first[k] = block_start.size();
          key_count[k] = 0;
          key_next[k] = 0;
          key_stored[k] = 0;
          key_dropped[k] = 0;
        end
        if (block != key_count[k])
          return $sformatf("expected.hex word %0d: %s out of order", position, describe(header));
        key_count[k]++;

        lk = line_key(group, line);
        if (!line_left.exists(lk)) begin
          line_left[lk] = 0;
          line_stored[lk] = 0;
        end
        line_left[lk]++;

        expected_stored += header_stored(header);
        block_start.push_back(position);
        position += 1 + 2 * width;
        group_count = group + 1;
      end
      return "";
    endfunction

    function bit drop_allowed(int group, int line);
      if (!drop_rule)
        return 0;
      if (exact_from.exists(group) && line >= exact_from[group])
        return 0;
      return 1;
    endfunction

    // Judge one received block; an empty string means it is correct
    function string check(int group, logic [31:0] got [$], longint cycle);
      logic [31:0] header = got[0];
      int line = header_line(header);
      int band = header_band(header);
      int stored = header_stored(header);
      int k = key(group, line, band);
      int lk = line_key(group, line);
      int index;
      int first;
      int want_stored;
      int n;

      if (!key_count.exists(k))
        return $sformatf("unexpected block, %s: the case has no such subband line", describe(header));
      n = key_next[k];
      if (n >= key_count[k])
        return $sformatf("extra block, %s: all %0d blocks of that subband line had arrived",
                         describe(header), key_count[k]);
      index = key_first[k] + n;
      first = block_start[index];
      want_stored = header_stored(words[first]);
      if (header_block(header) != n)
        return $sformatf("%s arrived where block %0d was due", describe(header), n);

      key_next[k] = n + 1;
      key_stored[k] += stored;
      received_blocks++;
      received_stored += stored;
      line_stored[lk] += stored;
      line_left[lk]--;
      if (line_left[lk] == 0) begin
        line_done[lk] = cycle;
        if (line_stored[lk] == 0)
          whole_drops++;
      end

      if (drop_allowed(group, line) && (key_dropped[k] || stored < want_stored)) begin
        int prefix;
        if (key_dropped[k] && stored != 0)
          return $sformatf("%s: STORED %0d after the first dropped sample of the subband line",
                           describe(header), stored);
        if (!key_dropped[k])
          cut_lines++;
        key_dropped[k] = 1;
        drop_total += want_stored - stored;
        prefix = key_stored[k];

        // Outputs that no stored sample reaches must be coded as zero
        if (prefix == 0 || 32 * n >= prefix + taps - 1) begin
          if (header_width(header) != 2 || header_exponent(header) != 0)
            return $sformatf("%s: past the %0d stored samples but WIDTH %0d EXPONENT %0d, not 2 and 0",
                             describe(header), prefix, header_width(header), header_exponent(header));
          for (int j = 1; j < got.size(); j++)
            if (got[j] != 0)
              return $sformatf("%s: past the %0d stored samples but code word %0d is %08x",
                               describe(header), prefix, j - 1, got[j]);
          zero_blocks++;
        end
        return "";
      end

      if (got.size() != 1 + 2 * header_width(words[first]))
        return $sformatf("%s: header differs from %08x", describe(header), words[first]);
      for (int j = 0; j < got.size(); j++)
        if (got[j] != words[first + j])
          return $sformatf("%s: word %0d is %08x, expected %08x", describe(header), j, got[j], words[first + j]);
      return "";
    endfunction

    function int outstanding(int group);
      int total = 0;
      foreach (key_count[k])
        if (group < 0 || (k >> 11) == group)
          total += key_count[k] - key_next[k];
      return total;
    endfunction

    function string first_outstanding(int group);
      foreach (key_count[k])
        if ((group < 0 || (k >> 11) == group) && key_next[k] < key_count[k])
          return $sformatf("line %0d subband %0d block %0d", (k >> 3) & 255, k & 7, key_next[k]);
      return "none";
    endfunction

    function bit line_complete(int group, int line);
      int lk = line_key(group, line);
      return !line_left.exists(lk) || line_left[lk] == 0;
    endfunction

  endclass

endpackage
