// ============================================================================
// chn_echo.sv  Echo buffers, line records and compressor reads
// ============================================================================

module chn_echo
  import chn_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  input  logic              sb_valid,
  input  logic [2:0]        sb_band,
  input  logic [15:0]       sb_i,
  input  logic [15:0]       sb_q,
  input  logic              sb_end,

  input  logic              rd_en,
  input  logic [2:0]        rd_band,
  input  logic [10:0]       rd_index,
  input  logic              line_done,
  input  logic [2:0]        line_done_band,
  output logic              rd_valid,
  output logic [31:0]       rd_data,
  output logic [10:0]       avail [BANDS],
  output logic [BANDS-1:0]  closed,

  output logic              ev_drop,
  output logic              unread
);

  // A sample is written while 512 - unread - (TAPS - 1) is above 0
  localparam int WRITE_LIMIT = BUFFER_DEPTH - TAPS + 1;

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------
  logic [8:0]       write_ptr    [BANDS];
  logic [8:0]       base         [BANDS];
  logic [10:0]      read_count   [BANDS];
  logic [9:0]       unread_count [BANDS];
  logic [10:0]      open_count   [BANDS];
  logic [BANDS-1:0] drop_flag;
  logic [10:0]      record       [BANDS][RECORD_DEPTH];
  logic [2:0]       record_count [BANDS];

  // Current line of each buffer
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      closed[b] = (record_count[b] != 3'd0);
      avail[b]  = closed[b] ? record[b][0] : open_count[b];
    end
  end

  // Records after a pop
  logic [10:0] record_shifted [BANDS][RECORD_DEPTH];

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      for (int e = 0; e < RECORD_DEPTH - 1; e++) begin
        record_shifted[b][e] = record[b][e + 1];
      end
      record_shifted[b][RECORD_DEPTH - 1] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decision
  // ---------------------------------------------------------------------------
  // The end mark applies before a sample in the same cycle, so that sample
  // opens the next line with its drop flag clear
  logic sample_room;
  logic sample_write;
  logic sample_drop;

  assign sample_room  = (unread_count[sb_band] < 10'(WRITE_LIMIT));
  assign sample_write = sb_valid && sample_room && !(drop_flag[sb_band] && !sb_end);
  assign sample_drop  = sb_valid && !sample_write;

  // ---------------------------------------------------------------------------
  // Read decision
  // ---------------------------------------------------------------------------
  // An index at or beyond a closed line's stored count reads as zero and never
  // reaches the SRAM, because that part of the ring may be taking the next
  // line's samples
  logic       read_zero;
  logic       read_sram;
  logic [8:0] read_addr;

  assign read_zero = closed[rd_band] && (rd_index >= record[rd_band][0]);
  assign read_sram = rd_en && !read_zero;
  assign read_addr = base[rd_band] + rd_index[8:0];

  // The counts follow reads and line_done one cycle later, off the path from
  // the compressor. A late decrement of the unread count only delays a write
  logic        read_valid_1;
  logic        read_zero_1;
  logic [2:0]  read_band_1;
  logic [10:0] read_index_1;
  logic        done_1;
  logic [2:0]  done_band_1;

  // ---------------------------------------------------------------------------
  // Pointers, counts and records
  // ---------------------------------------------------------------------------
  logic [BANDS-1:0] write_hit;
  logic [BANDS-1:0] drop_hit;
  logic [BANDS-1:0] read_hit;
  logic [BANDS-1:0] done_hit;
  logic [2:0]       push_slot [BANDS];

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      write_hit[b] = sample_write && (sb_band == 3'(b));
      drop_hit[b]  = sample_drop && (sb_band == 3'(b));
      read_hit[b]  = read_valid_1 && !read_zero_1 && (read_band_1 == 3'(b)) && (read_index_1 == read_count[b]);
      done_hit[b]  = done_1 && (done_band_1 == 3'(b));
      push_slot[b] = record_count[b] - 3'(done_hit[b]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int b = 0; b < BANDS; b++) begin
        write_ptr[b]    <= '0;
        base[b]         <= '0;
        read_count[b]   <= '0;
        unread_count[b] <= '0;
        open_count[b]   <= '0;
        record_count[b] <= '0;
        for (int e = 0; e < RECORD_DEPTH; e++) begin
          record[b][e] <= '0;
        end
      end
      drop_flag <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        // Ring pointers
        write_ptr[b]    <= write_ptr[b] + 9'(write_hit[b]);
        unread_count[b] <= unread_count[b] + 10'(write_hit[b]) - 10'(read_hit[b]);

        if (done_hit[b]) begin
          base[b]       <= base[b] + record[b][0][8:0];
          read_count[b] <= '0;
        end else begin
          read_count[b] <= read_count[b] + 11'(read_hit[b]);
        end

        // Open line
        if (sb_end) begin
          open_count[b] <= 11'(write_hit[b]);
        end else begin
          open_count[b] <= open_count[b] + 11'(write_hit[b]);
        end

        if (drop_hit[b]) begin
          drop_flag[b] <= 1'b1;
        end else if (sb_end) begin
          drop_flag[b] <= 1'b0;
        end

        // Record FIFO, head at entry 0
        record_count[b] <= record_count[b] - 3'(done_hit[b]) + 3'(sb_end);
        for (int e = 0; e < RECORD_DEPTH; e++) begin
          if (sb_end && (push_slot[b] == 3'(e))) begin
            record[b][e] <= open_count[b];
          end else if (done_hit[b]) begin
            record[b][e] <= record_shifted[b][e];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  logic [BANDS-1:0] write_en_q;
  logic [8:0]       write_addr_q;
  logic [31:0]      write_data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_en_q   <= '0;
      write_addr_q <= '0;
      write_data_q <= '0;
      ev_drop      <= 1'b0;
    end else begin
      write_en_q   <= sample_write ? BANDS'(1) << sb_band : '0;
      write_addr_q <= write_ptr[sb_band];
      write_data_q <= {sb_q, sb_i};
      ev_drop      <= sample_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  // The SRAM never reads and writes one address in a cycle. Every read reaches
  // an unread sample or one of the TAPS - 1 history samples behind it, and the
  // room check keeps the write pointer off both. A sample is read only after
  // the counts have shown it, by which time its own write is done
  logic [31:0] capture [BANDS];

  for (genvar k = 0; k < BANDS; k++) begin : gen_buffer
    logic        read_en;
    logic [31:0] buffer_rdata;

    assign read_en = read_sram && (rd_band == 3'(k));

    chn_sram_2p u_buffer (
      .clk     (clk),
      .a_en    (write_en_q[k]),
      .a_we    (write_en_q[k]),
      .a_addr  (write_addr_q),
      .a_wdata (write_data_q),
      .b_en    (read_en),
      .b_addr  (read_addr),
      .b_rdata (buffer_rdata)
    );

    // Capture register beside the SRAM, loaded every cycle with no gate in
    // front, because the read leaves about 0.26 ns at the slow corner
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        capture[k] <= '0;
      end else begin
        capture[k] <= buffer_rdata;
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n)
                     !(write_en_q[k] && read_en && (write_addr_q == read_addr)))
      else $error("chn_echo: buffer %0d read and written at one address", k);

    assert property (@(posedge clk) disable iff (!reset_n)
                     (sb_end && (record_count[k] == 3'(RECORD_DEPTH)))
                     |-> (line_done && (line_done_band == 3'(k))))
      else $error("chn_echo: record FIFO of buffer %0d overflows", k);
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic       read_valid_2;
  logic       read_zero_2;
  logic [2:0] read_band_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid_1 <= 1'b0;
      read_zero_1  <= 1'b0;
      read_band_1  <= '0;
      read_index_1 <= '0;
      done_1       <= 1'b0;
      done_band_1  <= '0;
      read_valid_2 <= 1'b0;
      read_zero_2  <= 1'b0;
      read_band_2  <= '0;
      rd_valid     <= 1'b0;
      rd_data      <= '0;
    end else begin
      read_valid_1 <= rd_en;
      read_zero_1  <= read_zero;
      read_band_1  <= rd_band;
      read_index_1 <= rd_index;
      done_1       <= line_done;
      done_band_1  <= line_done_band;
      read_valid_2 <= read_valid_1;
      read_zero_2  <= read_zero_1;
      read_band_2  <= read_band_1;
      rd_valid     <= read_valid_2;
      if (read_valid_2) begin
        rd_data <= read_zero_2 ? '0 : capture[read_band_2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Work left for the compressor
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      unread <= 1'b0;
    end else begin
      unread <= 1'b0;
      for (int b = 0; b < BANDS; b++) begin
        if ((unread_count[b] != '0) || (open_count[b] != '0) || (record_count[b] != '0)) begin
          unread <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!reset_n)
                   done_1 |-> closed[done_band_1] && (read_count[done_band_1] == avail[done_band_1]))
    else $error("chn_echo: line_done for band %0d with %0d of %0d samples read",
                done_band_1, read_count[done_band_1], avail[done_band_1]);

  assert property (@(posedge clk) disable iff (!reset_n)
                   rd_en |-> closed[rd_band] || (rd_index < open_count[rd_band]))
    else $error("chn_echo: read of band %0d index %0d beyond the stored samples", rd_band, rd_index);

  assert property (@(posedge clk) disable iff (!reset_n)
                   (read_valid_1 && !read_zero_1) |-> (read_index_1 <= read_count[read_band_1]))
    else $error("chn_echo: read of band %0d skips ahead of the furthest read", read_band_1);

  assert property (@(posedge clk) disable iff (!reset_n)
                   (rd_en && line_done) |-> (rd_band != line_done_band))
    else $error("chn_echo: read and line_done on one buffer in one cycle");

endmodule
