// ============================================================================
// chn_sram_access_checks.sv  SRAM selects raised only for used accesses
// ============================================================================

// ----------------------------------------------------------------------------
// Echo buffers
// ----------------------------------------------------------------------------
module chn_echo_access_checks
  import chn_pkg::*;
(
  input logic             clk,
  input logic             reset_n,
  input logic             sb_valid,
  input logic [2:0]       sb_band,
  input logic             ev_drop,
  input logic             rd_en,
  input logic [2:0]       rd_band,
  input logic [10:0]      rd_index,
  input logic [10:0]      avail [BANDS],
  input logic [BANDS-1:0] closed,
  input logic             rd_valid,
  input logic [31:0]      rd_data
);

  int writes;
  int reads;

  initial $display("CHECK BOUND %m");

  for (genvar k = 0; k < BANDS; k++) begin : gen_buffer_check
    logic        a_select;
    logic        a_write;
    logic        a_read;
    logic        b_select;
    logic        b_write;
    logic        b_read;
    logic [31:0] b_data;

    assign a_select = gen_buffer[k].u_buffer.u_sram.A_MEN;
    assign a_write  = gen_buffer[k].u_buffer.u_sram.A_WEN;
    assign a_read   = gen_buffer[k].u_buffer.u_sram.A_REN;
    assign b_select = gen_buffer[k].u_buffer.u_sram.B_MEN;
    assign b_write  = gen_buffer[k].u_buffer.u_sram.B_WEN;
    assign b_read   = gen_buffer[k].u_buffer.u_sram.B_REN;
    assign b_data   = gen_buffer[k].u_buffer.u_sram.B_DOUT;

    // Port A writes only
    a_pins : assert property (@(posedge clk) disable iff (!reset_n)
      !a_read && (a_write == a_select))
      else $error("echo check: buffer %0d port A select %b write %b read %b", k,
                  $sampled(a_select), $sampled(a_write), $sampled(a_read));

    // ev_drop marks the cycle in which a dropped sample would have been written
    a_sample : assert property (@(posedge clk) disable iff (!reset_n)
      a_select |-> $past(sb_valid && (sb_band == 3'(k))) && !ev_drop)
      else $error("echo check: buffer %0d written without a stored sample of its subband", k);

    // Port B reads only
    b_pins : assert property (@(posedge clk) disable iff (!reset_n)
      !b_write && (b_read == b_select))
      else $error("echo check: buffer %0d port B select %b write %b read %b", k,
                  $sampled(b_select), $sampled(b_write), $sampled(b_read));

    b_request : assert property (@(posedge clk) disable iff (!reset_n)
      b_select |-> rd_en && (rd_band == 3'(k)) && !(closed[k] && (rd_index >= avail[k])))
      else $error("echo check: buffer %0d read without a request for a stored sample", k);

    // The word read leaves on rd_data three cycles later
    b_used : assert property (@(posedge clk) disable iff (!reset_n)
      b_select |-> ##3 rd_valid && (rd_data == $past(b_data, 2)))
      else $error("echo check: word read from buffer %0d did not reach rd_data", k);

    always @(posedge clk) begin
      if (reset_n && a_select) begin
        writes++;
      end
      if (reset_n && b_select) begin
        reads++;
      end
    end
  end

  final $display("CHECK COUNT echo writes %0d reads %0d", writes, reads);

endmodule

// ----------------------------------------------------------------------------
// Output FIFO
// ----------------------------------------------------------------------------
module chn_output_access_checks (
  input logic        clk,
  input logic        reset_n,
  input logic        fifo_write,
  input logic        dl_valid,
  input logic        dl_ready,
  input logic [31:0] dl_data
);

  logic        a_select;
  logic        a_write;
  logic        a_read;
  logic        b_select;
  logic        b_write;
  logic        b_read;
  logic [31:0] b_data;

  assign a_select = u_fifo.u_sram.A_MEN;
  assign a_write  = u_fifo.u_sram.A_WEN;
  assign a_read   = u_fifo.u_sram.A_REN;
  assign b_select = u_fifo.u_sram.B_MEN;
  assign b_write  = u_fifo.u_sram.B_WEN;
  assign b_read   = u_fifo.u_sram.B_REN;
  assign b_data   = u_fifo.u_sram.B_DOUT;

  initial $display("CHECK BOUND %m");

  // Own count of the words held
  int stored;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored <= 0;
    end else begin
      stored <= stored + int'(a_select) - int'(b_select);
    end
  end

  a_pins : assert property (@(posedge clk) disable iff (!reset_n)
    !a_read && (a_write == a_select))
    else $error("output check: FIFO port A select %b write %b read %b",
                $sampled(a_select), $sampled(a_write), $sampled(a_read));

  a_request : assert property (@(posedge clk) disable iff (!reset_n)
    a_select |-> fifo_write && (stored < 512))
    else $error("output check: FIFO written without a word to store, or full (%0d words)", $sampled(stored));

  b_pins : assert property (@(posedge clk) disable iff (!reset_n)
    !b_write && (b_read == b_select))
    else $error("output check: FIFO port B select %b write %b read %b",
                $sampled(b_select), $sampled(b_write), $sampled(b_read));

  b_request : assert property (@(posedge clk) disable iff (!reset_n)
    b_select |-> (stored > 0))
    else $error("output check: FIFO read while it holds no word");

  // Every word read must leave on the stream, in order. The clocking block
  // takes the values just before each rising edge, because dl_ready reaches
  // the read select directly and the bench may move it at any time.
  clocking sampled @(posedge clk);
    input b_select;
    input b_data;
    input dl_valid;
    input dl_ready;
    input dl_data;
  endclocking

  logic [31:0] read_words [$];
  logic        read_last;
  int          reads;
  int          delivered;

  always @(sampled or negedge reset_n) begin
    if (!reset_n) begin
      read_words.delete();
      read_last = 1'b0;
    end else begin
      if (sampled.dl_valid && sampled.dl_ready) begin
        delivered++;
        if (read_words.size() == 0) begin
          $error("output check: word %08x left the stream without a FIFO read", sampled.dl_data);
        end else begin
          if (sampled.dl_data !== read_words[0]) begin
            $error("output check: word %08x left the stream where the FIFO read %08x", sampled.dl_data,
                   read_words[0]);
          end
          void'(read_words.pop_front());
        end
      end
      if (read_last) begin
        read_words.push_back(sampled.b_data);
      end
      if (read_words.size() > 5) begin
        $error("output check: %0d words read from the FIFO wait for the stream", read_words.size());
      end
      read_last = sampled.b_select;
      reads    += int'(sampled.b_select);
    end
  end

  final $display("CHECK COUNT output reads %0d delivered %0d", reads, delivered);

endmodule

// ----------------------------------------------------------------------------
// Replica store
// ----------------------------------------------------------------------------
module chn_replica_access_checks
  import chn_pkg::*;
(
  input logic        clk,
  input logic        reset_n,
  input logic        rp_req,
  input logic        rp_we,
  input logic [7:0]  rp_addr,
  input logic [31:0] rp_wdata,
  input logic        rp_done,
  input logic [31:0] rp_rdata,
  input logic        ld_req,
  input logic        ld_valid,
  input logic [31:0] ld_word
);

  logic        select;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  assign select     = u_store.u_sram.A_MEN;
  assign write      = u_store.u_sram.A_WEN;
  assign read       = u_store.u_sram.A_REN;
  assign address    = u_store.u_sram.A_ADDR;
  assign write_data = u_store.u_sram.A_DIN;
  assign read_data  = u_store.u_sram.A_DOUT;

  initial $display("CHECK BOUND %m");

  // Requests not yet served: a load asks for TAP_WORDS reads, a register
  // access for one read or one write
  int          reads_owed;
  logic        write_owed;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  int          writes;
  int          reads;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reads_owed <= 0;
      write_owed <= 1'b0;
    end else begin
      reads_owed <= reads_owed + (ld_req ? TAP_WORDS : 0) + int'(rp_req && !rp_we) - int'(select && read);
      if (rp_req && rp_we) begin
        write_owed    <= 1'b1;
        write_address <= rp_addr;
        write_word    <= rp_wdata;
      end else if (select && write) begin
        write_owed <= 1'b0;
      end
      writes += int'(select && write);
      reads  += int'(select && read);
    end
  end

  pins : assert property (@(posedge clk) disable iff (!reset_n)
    (select == (write || read)) && !(write && read))
    else $error("replica check: store select %b write %b read %b", $sampled(select), $sampled(write), $sampled(read));

  write_request : assert property (@(posedge clk) disable iff (!reset_n)
    (select && write) |-> write_owed && (address == write_address) && (write_data == write_word))
    else $error("replica check: store written at %02x without a register write to it", $sampled(address));

  read_request : assert property (@(posedge clk) disable iff (!reset_n)
    (select && read) |-> (reads_owed > 0))
    else $error("replica check: store read at %02x with no load or register read waiting", $sampled(address));

  // The word read leaves as a coefficient word or as register read data
  read_used : assert property (@(posedge clk) disable iff (!reset_n)
    (select && read) |-> ##3 (ld_valid && (ld_word == $past(read_data, 2)))
                             || (rp_done && (rp_rdata == $past(read_data, 2))))
    else $error("replica check: word read from the store was not passed on");

  final $display("CHECK COUNT replica writes %0d reads %0d", writes, reads);

endmodule

bind chn_echo    chn_echo_access_checks    u_access_checks (.*);
bind chn_output  chn_output_access_checks  u_access_checks (.*);
bind chn_replica chn_replica_access_checks u_access_checks (.*);
