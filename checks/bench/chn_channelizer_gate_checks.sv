// ============================================================================
// chn_channelizer_gate_checks.sv  Channelizer clock gate checks
// ============================================================================

module chn_channelizer_gate_checks
(
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,
  input  logic                clk_channel,

  input  logic                ch_valid,
  input  logic                ch_first,
  input  logic                ch_last,
  input  logic                ch_cut,
  input  logic [11:0]         ch_i,
  input  logic [11:0]         ch_q,
  input  logic [4:0]          ch_shift,
  input  logic [1023:0]       coef,

  input  logic                br_valid,
  input  logic [2:0]          br_branch,
  input  logic signed [30:0]  br_i,
  input  logic signed [30:0]  br_q,
  input  logic [4:0]          br_shift,
  input  logic                br_last,
  input  logic                br_cut,
  input  logic                polyphase_busy,

  input  logic                sb_valid,
  input  logic [2:0]          sb_band,
  input  logic [15:0]         sb_i,
  input  logic [15:0]         sb_q,
  input  logic                sb_end,
  input  logic                fft_busy,

  input  logic [9:0]          polyphase_marks,
  input  logic [4:0]          fft_valids,
  input  logic [13:0]         fft_end_mark
);

  // ---------------------------------------------------------------------------
  // Ungated copy
  // ---------------------------------------------------------------------------
  // The same two units on the free-running clock, fed from the same nets.
  // With the gate every register of the design must match the copy in
  // every cycle, invalid cycles included, so a register that the free clock
  // would change on a closed edge shows up here.
  logic               free_br_valid;
  logic [2:0]         free_br_branch;
  logic signed [30:0] free_br_i;
  logic signed [30:0] free_br_q;
  logic [4:0]         free_br_shift;
  logic               free_br_last;
  logic               free_br_cut;
  logic               free_polyphase_busy;
  logic               free_sb_valid;
  logic [2:0]         free_sb_band;
  logic [15:0]        free_sb_i;
  logic [15:0]        free_sb_q;
  logic               free_sb_end;
  logic               free_fft_busy;

  chn_polyphase u_free_polyphase (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .ch_valid  (ch_valid),
    .ch_first  (ch_first),
    .ch_last   (ch_last),
    .ch_cut    (ch_cut),
    .ch_i      (ch_i),
    .ch_q      (ch_q),
    .ch_shift  (ch_shift),
    .coef      (coef),
    .br_valid  (free_br_valid),
    .br_branch (free_br_branch),
    .br_i      (free_br_i),
    .br_q      (free_br_q),
    .br_shift  (free_br_shift),
    .br_last   (free_br_last),
    .br_cut    (free_br_cut),
    .busy      (free_polyphase_busy)
  );

  chn_fft8 u_free_fft (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .br_valid  (free_br_valid),
    .br_branch (free_br_branch),
    .br_i      (free_br_i),
    .br_q      (free_br_q),
    .br_shift  (free_br_shift),
    .br_last   (free_br_last),
    .br_cut    (free_br_cut),
    .sb_valid  (free_sb_valid),
    .sb_band   (free_sb_band),
    .sb_i      (free_sb_i),
    .sb_q      (free_sb_q),
    .sb_end    (free_sb_end),
    .busy      (free_fft_busy)
  );

  // Registers of the gated units that differ from the copy's. The names
  // u_polyphase and u_fft resolve upward into the bound chn_top.
  function automatic string state_difference();
    string names = "";

    // Filter bank
    if ({u_polyphase.shift_enable, u_polyphase.in_valid, u_polyphase.in_first, u_polyphase.in_last,
         u_polyphase.in_cut, u_polyphase.in_shift} !==
        {u_free_polyphase.shift_enable, u_free_polyphase.in_valid, u_free_polyphase.in_first,
         u_free_polyphase.in_last, u_free_polyphase.in_cut, u_free_polyphase.in_shift})
      names = {names, " polyphase input marks"};
    if ({u_polyphase.in_i, u_polyphase.in_q} !== {u_free_polyphase.in_i, u_free_polyphase.in_q})
      names = {names, " polyphase in_i/in_q"};
    for (int k = 0; k < $size(u_polyphase.delay_i); k++)
      if ({u_polyphase.delay_i[k], u_polyphase.delay_q[k]} !==
          {u_free_polyphase.delay_i[k], u_free_polyphase.delay_q[k]})
        names = {names, $sformatf(" polyphase delay[%0d]", k)};
    if ({u_polyphase.phase, u_polyphase.taps_live, u_polyphase.tap_valid, u_polyphase.tap_branch,
         u_polyphase.tap_last, u_polyphase.tap_cut, u_polyphase.line_shift} !==
        {u_free_polyphase.phase, u_free_polyphase.taps_live, u_free_polyphase.tap_valid,
         u_free_polyphase.tap_branch, u_free_polyphase.tap_last, u_free_polyphase.tap_cut,
         u_free_polyphase.line_shift})
      names = {names, " polyphase phase and tap marks"};
    for (int k = 0; k < $size(u_polyphase.tap_coef); k++) begin
      if (u_polyphase.tap_coef[k] !== u_free_polyphase.tap_coef[k])
        names = {names, $sformatf(" polyphase tap_coef[%0d]", k)};
      if ({u_polyphase.product_i[k], u_polyphase.product_q[k]} !==
          {u_free_polyphase.product_i[k], u_free_polyphase.product_q[k]})
        names = {names, $sformatf(" polyphase product[%0d]", k)};
    end
    for (int h = 0; h < 2; h++)
      if ({u_polyphase.half_i[h], u_polyphase.half_q[h]} !== {u_free_polyphase.half_i[h], u_free_polyphase.half_q[h]})
        names = {names, $sformatf(" polyphase half[%0d]", h)};
    if ({u_polyphase.product_valid, u_polyphase.product_branch, u_polyphase.product_last, u_polyphase.product_cut,
         u_polyphase.product_shift, u_polyphase.half_valid, u_polyphase.half_branch, u_polyphase.half_last,
         u_polyphase.half_cut, u_polyphase.half_shift} !==
        {u_free_polyphase.product_valid, u_free_polyphase.product_branch, u_free_polyphase.product_last,
         u_free_polyphase.product_cut, u_free_polyphase.product_shift, u_free_polyphase.half_valid,
         u_free_polyphase.half_branch, u_free_polyphase.half_last, u_free_polyphase.half_cut,
         u_free_polyphase.half_shift})
      names = {names, " polyphase product and half marks"};

    // FFT
    for (int p = 0; p < 4; p++) begin
      if ({u_fft.pair_diff_i[p], u_fft.pair_diff_q[p]} !== {u_free_fft.pair_diff_i[p], u_free_fft.pair_diff_q[p]})
        names = {names, $sformatf(" fft pair_diff[%0d]", p)};
      if ({u_fft.hold_i[p], u_fft.hold_q[p], u_fft.spare_i[p], u_fft.spare_q[p]} !==
          {u_free_fft.hold_i[p], u_free_fft.hold_q[p], u_free_fft.spare_i[p], u_free_fft.spare_q[p]})
        names = {names, $sformatf(" fft hold[%0d]", p)};
    end
    for (int p = 0; p < 3; p++)
      if ({u_fft.pair_sum_i[p], u_fft.pair_sum_q[p]} !== {u_free_fft.pair_sum_i[p], u_free_fft.pair_sum_q[p]})
        names = {names, $sformatf(" fft pair_sum[%0d]", p)};
    if ({u_fft.hold_shift, u_fft.run, u_fft.phase, u_fft.subtract_even_i, u_fft.subtract_odd_i,
         u_fft.subtract_even_q, u_fft.subtract_odd_q, u_fft.end_mark, u_fft.expected_branch} !==
        {u_free_fft.hold_shift, u_free_fft.run, u_free_fft.phase, u_free_fft.subtract_even_i,
         u_free_fft.subtract_odd_i, u_free_fft.subtract_even_q, u_free_fft.subtract_odd_q, u_free_fft.end_mark,
         u_free_fft.expected_branch})
      names = {names, " fft run, phase and end marks"};
    if ({u_fft.part_valid, u_fft.part_index, u_fft.part_upper, u_fft.part_shift, u_fft.part_rotate_i,
         u_fft.part_rotate_q, u_fft.part_even_i, u_fft.part_even_q, u_fft.part_odd_i, u_fft.part_odd_q} !==
        {u_free_fft.part_valid, u_free_fft.part_index, u_free_fft.part_upper, u_free_fft.part_shift,
         u_free_fft.part_rotate_i, u_free_fft.part_rotate_q, u_free_fft.part_even_i, u_free_fft.part_even_q,
         u_free_fft.part_odd_i, u_free_fft.part_odd_q})
      names = {names, " fft part stage"};
    if ({u_fft.split_valid, u_fft.split_index, u_fft.split_upper, u_fft.split_shift, u_fft.split_even_i,
         u_fft.split_even_q, u_fft.split_twiddle_i, u_fft.split_twiddle_q} !==
        {u_free_fft.split_valid, u_free_fft.split_index, u_free_fft.split_upper, u_free_fft.split_shift,
         u_free_fft.split_even_i, u_free_fft.split_even_q, u_free_fft.split_twiddle_i, u_free_fft.split_twiddle_q})
      names = {names, " fft split stage"};
    if ({u_fft.rotate_valid, u_fft.rotate_index, u_fft.rotate_upper, u_fft.rotate_shift, u_fft.rotate_even_i,
         u_fft.rotate_even_q, u_fft.rotate_product_i, u_fft.rotate_product_q} !==
        {u_free_fft.rotate_valid, u_free_fft.rotate_index, u_free_fft.rotate_upper, u_free_fft.rotate_shift,
         u_free_fft.rotate_even_i, u_free_fft.rotate_even_q, u_free_fft.rotate_product_i,
         u_free_fft.rotate_product_q})
      names = {names, " fft rotate stage"};
    if ({u_fft.bin_valid, u_fft.bin_band, u_fft.bin_shift, u_fft.bin_i, u_fft.bin_q} !==
        {u_free_fft.bin_valid, u_free_fft.bin_band, u_free_fft.bin_shift, u_free_fft.bin_i, u_free_fft.bin_q})
      names = {names, " fft bin stage"};

    return names;
  endfunction

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------
  string  run_name = "none";
  longint cycle    = 0;

  initial
    void'($value$plusargs("test=%s", run_name));

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d run %s: channelizer gate: %s", cycle, run_name, message);
    $error("channelizer gate: %s", message);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Gated edges
  // ---------------------------------------------------------------------------
  // taken holds ch_valid and ch_cut as the filter bank saw them at the last
  // rising edge of clk, and channel_rose tells whether the gated clock rose
  // at that edge. Both are read at the falling edge.
  bit   channel_rose = 1'b0;
  logic taken        = 1'b0;

  always @(posedge clk_channel)
    channel_rose = 1'b1;

  always @(posedge clk)
    taken <= ch_valid | ch_cut;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Cycles are counted from the first sample on, so that the closed cycles
  // are those of the gaps and drains and not of the set-up before traffic.
  bit     traffic        = 1'b0;
  longint running_cycles = 0;
  longint idle_cycles    = 0;
  longint closed_cycles  = 0;

  always @(negedge clk) begin
    cycle++;

    // Sample or cut mark taken on a closed edge
    if (core_reset_n && taken && !channel_rose)
      fail("a sample or cut mark reached the filter bank on an edge with the gate closed");

    // Work held while the gate is closed
    if (core_reset_n && !channel_rose && !scan_en) begin
      if (polyphase_marks != '0)
        fail($sformatf("gate closed with filter bank marks %b (valid and cut of in, tap, product, half, br)",
                       polyphase_marks));
      if (fft_valids != '0 || fft_end_mark != '0)
        fail($sformatf("gate closed with FFT run and valids %b and end marks %b", fft_valids, fft_end_mark));
      if (sb_valid || sb_end || br_valid || br_cut)
        fail("gate closed with a valid or end pulse on the channelizer outputs");
    end

    // Bit for bit against the ungated copy
    if ({br_valid, br_branch, br_i, br_q, br_shift, br_last, br_cut, polyphase_busy} !==
        {free_br_valid, free_br_branch, free_br_i, free_br_q, free_br_shift, free_br_last, free_br_cut,
         free_polyphase_busy})
      fail($sformatf("filter bank outputs differ from the ungated copy: valid %b/%b branch %0d/%0d I %h/%h Q %h/%h",
                     br_valid, free_br_valid, br_branch, free_br_branch, br_i, free_br_i, br_q, free_br_q));
    if ({sb_valid, sb_band, sb_i, sb_q, sb_end, fft_busy} !==
        {free_sb_valid, free_sb_band, free_sb_i, free_sb_q, free_sb_end, free_fft_busy})
      fail($sformatf("FFT outputs differ from the ungated copy: valid %b/%b band %0d/%0d I %h/%h Q %h/%h end %b/%b",
                     sb_valid, free_sb_valid, sb_band, free_sb_band, sb_i, free_sb_i, sb_q, free_sb_q, sb_end,
                     free_sb_end));

    begin
      automatic string names = state_difference();
      if (names != "")
        fail({"registers differ from the ungated copy:", names});
    end

    // Closed cycles
    traffic |= core_reset_n && taken;
    if (core_reset_n && traffic) begin
      running_cycles++;
      if (!taken)
        idle_cycles++;
      if (!channel_rose)
        closed_cycles++;
    end

    channel_rose = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Closed cycles over the run
  // ---------------------------------------------------------------------------
  final begin
    $display("FIGURE channel_gate_closed_cycles %0d", closed_cycles);
    $display("channelizer gate: closed in %0d of %0d cycles from the first sample on, %0d of them without a sample or cut",
             closed_cycles, running_cycles, idle_cycles);
    if ((run_name == "workload" || run_name == "idle_drain") && 2 * closed_cycles <= idle_cycles) begin
      $display("BENCH FAIL cycle %0d run %s: channelizer gate: closed in %0d of %0d cycles without a sample or cut",
               cycle, run_name, closed_cycles, idle_cycles);
      $error("channelizer gate: closed in too few cycles");
    end
  end

endmodule

bind chn_top chn_channelizer_gate_checks u_channelizer_gate_checks (
  .clk             (clk),
  .core_reset_n    (core_reset_n),
  .scan_en         (scan_en),
  .clk_channel     (clk_channel),
  .ch_valid        (ch_valid),
  .ch_first        (ch_first),
  .ch_last         (ch_last),
  .ch_cut          (ch_cut),
  .ch_i            (ch_i),
  .ch_q            (ch_q),
  .ch_shift        (ch_shift),
  .coef            (coef),
  .br_valid        (br_valid),
  .br_branch       (br_branch),
  .br_i            (br_i),
  .br_q            (br_q),
  .br_shift        (br_shift),
  .br_last         (br_last),
  .br_cut          (br_cut),
  .polyphase_busy  (polyphase_busy),
  .sb_valid        (sb_valid),
  .sb_band         (sb_band),
  .sb_i            (sb_i),
  .sb_q            (sb_q),
  .sb_end          (sb_end),
  .fft_busy        (fft_busy),
  .polyphase_marks ({u_polyphase.in_valid, u_polyphase.in_cut, u_polyphase.tap_valid, u_polyphase.tap_cut,
                     u_polyphase.product_valid, u_polyphase.product_cut, u_polyphase.half_valid,
                     u_polyphase.half_cut, u_polyphase.br_valid, u_polyphase.br_cut}),
  .fft_valids      ({u_fft.run, u_fft.part_valid, u_fft.split_valid, u_fft.rotate_valid, u_fft.bin_valid}),
  .fft_end_mark    (u_fft.end_mark)
);
