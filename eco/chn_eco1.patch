# =============================================================================
# chn_eco1.patch  Register version 0x02 with SET_FREE
# =============================================================================

diff --git a/model/chn_model.py b/model/chn_model.py
index de995ff..2af422a 100755
--- a/model/chn_model.py
+++ b/model/chn_model.py
@@ -62,7 +62,10 @@ SHORT_LINE = 1 << 2
 STRAY = 1 << 3
 CFG_ERROR = 1 << 4
 SET_CONFLICT = 1 << 5
-STATUS_MASK = 0x3F
+SET_FREE = 1 << 6
+STATUS_MASK = 0x7F
+
+ID_VERSION = 0x02
 
 
 class TimingDependent(Exception):
@@ -336,6 +339,7 @@ class Registers:
         self.status = 0
         self.irq_enable = 0
         self.replica_addr = 0
+        self.sets_busy = 0
         self.coefficients = [0] * 64
         self.counters = {address: 0 for address in COUNTER_ADDRESSES}
 
@@ -365,7 +369,7 @@ class Registers:
         elif address == ADDR_CHAN_SHIFT:
             self.chan_shift = data & 0x1F
         elif address == ADDR_STATUS:
-            self.status &= ~data & STATUS_MASK
+            self.status = status_update(self.status, data, 0)
         elif address == ADDR_IRQ_ENABLE:
             self.irq_enable = data & STATUS_MASK
         elif address in self.counters:
@@ -382,7 +386,7 @@ class Registers:
 
     def read(self, address):
         if address == ADDR_ID:
-            return 0x4348 << 16 | self.taps << 8 | 0x01
+            return 0x4348 << 16 | self.taps << 8 | ID_VERSION
         if address == ADDR_CTRL:
             return self.enable
         if address == ADDR_LINE_LEN:
@@ -399,8 +403,9 @@ class Registers:
             return self.status
         if address == ADDR_IRQ_ENABLE:
             return self.irq_enable
-        if address in (ADDR_SETS_BUSY, ADDR_QUEUE):
-            # The model is untimed, so nothing is ever in flight when it is read.
+        if address == ADDR_SETS_BUSY:
+            return self.sets_busy
+        if address == ADDR_QUEUE:
             return 0
         if address in self.counters:
             return self.counters[address]
@@ -415,10 +420,18 @@ class Registers:
             return (self.coefficients[2 * k + 1] & 0xFFFF) << 16 | self.coefficients[2 * k] & 0xFFFF
         return 0
 
+    def irq(self):
+        return int(self.status & self.irq_enable != 0)
+
     def final_counts(self):
         return [self.counters[address] for address in COUNTER_ADDRESSES] + [self.status]
 
 
+def status_update(status, clear, events):
+    # A STATUS write that meets an event in the same cycle leaves the event's bit set.
+    return (status & ~clear | events) & STATUS_MASK
+
+
 # ----------------------------------------------------------------------------
 # Line framing and the whole chain
 # ----------------------------------------------------------------------------
@@ -445,6 +458,7 @@ class Chain:
         self.words = []
         self.line_number = 0
         self.open_line = None
+        self.checkpoints = []
 
     def reset(self):
         # A line cut by the reset is lost. Its complete blocks may or may not
@@ -456,6 +470,24 @@ class Chain:
         self.registers.reset()
         self.line_number = 0
 
+    def drain(self):
+        # Every line in flight leaves, and the busy sets fall as one event
+        registers = self.registers
+        line = self.open_line
+        if line is not None and line.outcome == "accepted":
+            raise ValueError(f"line {line.tag} is still open where every line must have left")
+        if registers.sets_busy:
+            registers.status = status_update(registers.status, 0, SET_FREE)
+        registers.sets_busy = 0
+
+    def checkpoint(self):
+        # The testbench compares STATUS and SETS_BUSY with every line out, then
+        # writes 1 to SET_FREE.
+        self.drain()
+        registers = self.registers
+        self.checkpoints.append(registers.status | registers.sets_busy << 16)
+        registers.write(ADDR_STATUS, SET_FREE)
+
     def configure(self, entries):
         for address, data in entries:
             if address == ADDR_END:
@@ -479,6 +511,7 @@ class Chain:
                                          registers.gain, self.line_number)
             line.chan_shift = registers.chan_shift
             line.coefficients = list(registers.coefficients)
+            registers.sets_busy |= 1 << registers.replica_set
             self.line_number = (self.line_number + 1) % LINE_NUMBERS
         self.open_line = line
 
@@ -523,6 +556,7 @@ class Chain:
         line = self.open_line
         if line is not None and line.outcome == "accepted":
             raise ValueError(f"line {line.tag} is still open at the end of the run")
+        self.drain()
         return self.words, self.registers.final_counts()
 
 
@@ -543,6 +577,8 @@ class LineEntry:
     reset_before: bool = False
     unconfigured: bool = False
     disabled: bool = False
+    checkpoint: bool = False
+    trial: bool = False
     gap: int = 0
 
     def encode(self):
@@ -557,6 +593,8 @@ class LineEntry:
                 | int(self.reset_before) << 47
                 | int(self.unconfigured) << 48
                 | int(self.disabled) << 49
+                | int(self.checkpoint) << 50
+                | int(self.trial) << 51
                 | self.gap << 64)
 
     @classmethod
@@ -572,6 +610,8 @@ class LineEntry:
                    reset_before=bool(value >> 47 & 1),
                    unconfigured=bool(value >> 48 & 1),
                    disabled=bool(value >> 49 & 1),
+                   checkpoint=bool(value >> 50 & 1),
+                   trial=bool(value >> 51 & 1),
                    gap=value >> 64 & 0xFFFF)
 
     def settings(self):
@@ -613,10 +653,17 @@ def run_case(registers, lines, samples, taps, queue_full=(), stored=None):
         if line.unconfigured:
             chain.configure(registers)
 
+        # After a timed stray sample the testbench writes 1 to STRAY
+        if line.trial and line.no_sol:
+            chain.registers.write(ADDR_STATUS, STRAY)
+
+        if line.checkpoint:
+            chain.checkpoint()
+
     if position != len(samples):
         raise ValueError(f"{len(samples) - position} samples left over after the last line")
     words, counts = chain.finish()
-    return words, counts, chain.tally
+    return words, counts, chain.tally, chain.checkpoints
 
 
 def read_hex(path, digits):
@@ -649,12 +696,14 @@ def load_case(folder):
                for value in read_hex(os.path.join(folder, "samples.hex"), 6)]
     expected = read_hex(os.path.join(folder, "expected.hex"), 8)
     counts = read_hex(os.path.join(folder, "counts.hex"), 8)
-    return registers, lines, samples, expected, counts
+    status_path = os.path.join(folder, "status.hex")
+    status = read_hex(status_path, 8) if os.path.exists(status_path) else []
+    return registers, lines, samples, expected, counts, status
 
 
 def check_case(folder, taps, queue_full):
-    registers, lines, samples, expected, counts = load_case(folder)
-    words, model_counts, _ = run_case(registers, lines, samples, taps, queue_full)
+    registers, lines, samples, expected, counts, status = load_case(folder)
+    words, model_counts, _, checkpoints = run_case(registers, lines, samples, taps, queue_full)
     failures = 0
     if len(words) != len(expected):
         print(f"FAIL {folder}: {len(expected)} expected words, model gives {len(words)}")
@@ -667,6 +716,9 @@ def check_case(folder, taps, queue_full):
     if counts != model_counts:
         print(f"FAIL {folder}: counts {counts}, model gives {model_counts}")
         failures += 1
+    if status != checkpoints:
+        print(f"FAIL {folder}: checkpoint STATUS {status}, model gives {checkpoints}")
+        failures += 1
     if not failures:
         print(f"PASS {folder}: {len(words)} words, counts {model_counts}")
     return failures
@@ -731,7 +783,7 @@ def self_test(taps):
     check("block words with zero replica", len(words), 8 * 5)
     check("stored after a drop", words[3 * 5] >> 16 & 0x3F, 20)
     check("stored without a drop", words[4 * 5] >> 16 & 0x3F, 32)
-    check("counts after a drop", counts, [1, 0, 0, 12, 5, 0, OVERFLOW | STRAY])
+    check("counts after a drop", counts, [1, 0, 0, 12, 5, 0, OVERFLOW | STRAY | SET_FREE])
 
     # Register writes
     registers = Registers(taps, [0] * REPLICA_WORDS)
@@ -742,6 +794,41 @@ def self_test(taps):
     registers.write(ADDR_STATUS, CFG_ERROR)
     check("status write one to clear", registers.status, 0)
 
+    # SET_FREE
+    check("id version", registers.read(ADDR_ID), 0x4348 << 16 | taps << 8 | 0x02)
+    registers.write(ADDR_IRQ_ENABLE, 0xFFFFFFFF)
+    check("irq enable upper bits", registers.read(ADDR_IRQ_ENABLE), 0x7F)
+    check("write meets event", status_update(SET_FREE, SET_FREE, SET_FREE), SET_FREE)
+    check("write clears only its bits", status_update(SET_FREE | STRAY, STRAY, 0), SET_FREE)
+
+    chain = Chain(taps)
+    chain.configure([(ADDR_LINE_LEN, 256), (ADDR_IRQ_ENABLE, SET_FREE), (ADDR_CTRL, 1)])
+    for n in range(256):
+        chain.sample(0, 0, sol=(n == 0))
+    check("set 0 busy, no SET_FREE on the rise", (chain.registers.read(ADDR_SETS_BUSY),
+                                                  chain.registers.status), (1, 0))
+    chain.configure([(ADDR_RSET, 1)])
+    for n in range(256):
+        chain.sample(0, 0, sol=(n == 0))
+    check("both sets busy", chain.registers.read(ADDR_SETS_BUSY), 3)
+    chain.drain()
+    check("both sets fall, one event", (chain.registers.read(ADDR_SETS_BUSY), chain.registers.status),
+          (0, SET_FREE))
+    check("SET_FREE enabled onto the interrupt", chain.registers.irq(), 1)
+    chain.configure([(ADDR_IRQ_ENABLE, 0x3F)])
+    check("SET_FREE not enabled", chain.registers.irq(), 0)
+    chain.checkpoint()
+    check("checkpoint clears SET_FREE", (chain.checkpoints, chain.registers.status), ([SET_FREE], 0))
+
+    chain.configure([(ADDR_QUANT, 0x4)])
+    for n in range(100):
+        chain.sample(0, 0, sol=(n == 0))
+    chain.reset()
+    check("core reset clears a busy set without SET_FREE", (chain.registers.read(ADDR_SETS_BUSY),
+                                                            chain.registers.status), (0, 0))
+    chain.drain()
+    check("no fall after a core reset", chain.registers.status, 0)
+
     # Words
     check("header", header_word(5, 7, 3, 32, 0x12, 4), 0xAEE01204)
     check("code word 0", code_words(blocks[0].codes, 5)[0], 0x308C2308)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index b59d079..5027cbe 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -320,7 +320,7 @@ def five_lines(taps):
 
 def port_resets(taps):
     case = Case("port_resets", "Configuration for the register port reset run, and two 256-sample lines sent "
-                "after a final core reset.", 108, taps, irq_enable=0x3F)
+                "after a final core reset.", 108, taps, irq_enable=model.STATUS_MASK)
     case.add(settings_line(256, 0, 8, 4, 4, 12, gap=1000, reset_before=True), targets=2)
     case.add(settings_line(256, 1, 8, 4, 4, 12, gap=1000), targets=2)
     return case
@@ -336,21 +336,47 @@ def idle_drain(taps):
     return case
 
 
+# SET_FREE pairs: two event pairs, six read and four write bisection steps,
+# and eight trials at the two boundaries
+SET_FREE_PAIRS = 20
+STRAY_TRIALS = 64
+
+
 def core_reset(taps):
-    case = Case("core_reset", "A core reset 150 samples into a line, a start of line in the first cycle after it, "
-                "then two lines after configuration.", 110, taps)
+    case = Case("core_reset", "A core reset 150 samples into a line with SET_FREE set, a start of line in the first "
+                "cycle after it, two lines after configuration, then 20 pairs of lines in alternate replica sets "
+                "for the SET_FREE event, a register port reset with SET_FREE set, and a STATUS access swept across "
+                "the event, which the ports cannot aim at one cycle, so it is judged against 64 timed stray "
+                "samples.", 110, taps, irq_enable=model.SET_FREE)
     case.add(settings_line(1024, 0, 9, 4, 4, 12, gap=4096), targets=3)
     case.add(settings_line(1024, 0, 9, 4, 4, 12, count=150, gap=0), targets=1)
     case.add(unconfigured_line(model.LINE_LEN_RESET, 500))
     case.add(settings_line(1024, 1, 8, 5, 3, 12, gap=2048), targets=3)
-    case.add(settings_line(1024, 0, 9, 3, 5, 11, gap=2048), targets=3)
+    case.add(settings_line(1024, 0, 9, 3, 5, 11, gap=2048, checkpoint=True), targets=3)
+
+    # Each pair's first line is timed by the testbench, and the second line
+    # keeps the other set busy while the first one falls free. The second
+    # event pair has a longer second line, inside which the register port
+    # reset falls.
+    for pair in range(SET_FREE_PAIRS):
+        first = pair % 2
+        second = 1024 if pair == 1 else 256
+        case.add(settings_line(256, first, 8, 4, 4, 12, gap=0, trial=True), targets=2)
+        case.add(settings_line(second, 1 - first, 8, 4, 4, 12, gap=800, checkpoint=True), targets=2)
+
+    # Stray samples for the STRAY bit, which follows the same rule as SET_FREE
+    last = case.lines[-1]
+    for _ in range(STRAY_TRIALS):
+        stray = settings_line(last.length, last.replica_set, last.rshift, last.budget, last.gain,
+                              last.chan_shift, count=1, gap=0, no_sol=True, trial=True)
+        case.add(stray, case.scene.quiet(1))
     return case
 
 
 def framing(taps):
     case = Case("framing", "A line ignored while disabled, then normal, short, long, missing-start and "
                 "changed-length lines of 512 to 1,024 samples, and a short line ended by the start of a "
-                "disabled line.", 111, taps, irq_enable=0x3F)
+                "disabled line.", 111, taps, irq_enable=model.STATUS_MASK)
     case.add(unconfigured_line(model.LINE_LEN_RESET, 300))
     case.add(settings_line(512, 0, 9, 4, 4, 12, gap=400), targets=2)
     case.add(settings_line(512, 1, 8, 4, 4, 12, count=300, gap=50), targets=1)
@@ -409,7 +435,7 @@ def write_lines(path, values, digits):
             handle.write(f"{value:0{digits}x}\n")
 
 
-def write_case(case, registers, words, counts):
+def write_case(case, registers, words, counts, status):
     folder = os.path.join(CASES_DIR, case.name)
     os.makedirs(folder, exist_ok=True)
     with open(os.path.join(folder, "about.txt"), "w") as handle:
@@ -422,6 +448,11 @@ def write_case(case, registers, words, counts):
                 [(i & 0xFFF) << 12 | (q & 0xFFF) for i, q in case.samples], 6)
     write_lines(os.path.join(folder, "expected.hex"), words, 8)
     write_lines(os.path.join(folder, "counts.hex"), counts, 8)
+    status_path = os.path.join(folder, "status.hex")
+    if status:
+        write_lines(status_path, status, 8)
+    elif os.path.exists(status_path):
+        os.remove(status_path)
     return folder
 
 
@@ -458,8 +489,9 @@ def main():
     for run in runs:
         case = run(taps)
         registers = case.registers(coefficients, store)
-        words, counts, tally = model.run_case(registers, case.lines, case.samples, taps, case.queue_full)
-        write_case(case, registers, words, counts)
+        words, counts, tally, status = model.run_case(registers, case.lines, case.samples, taps,
+                                                      case.queue_full)
+        write_case(case, registers, words, counts, status)
 
         widths, exponents = block_summary(words)
         cycles = sum(line.count + line.gap for line in case.lines)
diff --git a/rtl/chn_pkg.sv b/rtl/chn_pkg.sv
index ab427e7..61d3883 100644
--- a/rtl/chn_pkg.sv
+++ b/rtl/chn_pkg.sv
@@ -40,7 +40,7 @@ package chn_pkg;
   parameter logic [7:0] ADDR_COEF_FIRST      = 8'h20;
   parameter logic [7:0] ADDR_COEF_LAST       = 8'h3F;
 
-  parameter logic [7:0]  ID_VERSION      = 8'h01;
+  parameter logic [7:0]  ID_VERSION      = 8'h02;
   parameter logic [13:0] LINE_LEN_RESET  = 14'd12288;
   parameter logic [2:0]  BUDGET_RESET    = 3'd4;
 
@@ -51,7 +51,8 @@ package chn_pkg;
   parameter int STATUS_STRAY        = 3;
   parameter int STATUS_CFG_ERROR    = 4;
   parameter int STATUS_SET_CONFLICT = 5;
-  parameter int STATUS_BITS         = 6;
+  parameter int STATUS_SET_FREE     = 6;
+  parameter int STATUS_BITS         = 7;
 
   // ---------------------------------------------------------------------------
   // Line descriptor
diff --git a/rtl/chn_regs.sv b/rtl/chn_regs.sv
index 843da2d..9b11cb3 100644
--- a/rtl/chn_regs.sv
+++ b/rtl/chn_regs.sv
@@ -125,6 +125,20 @@ module chn_regs
   assign set_conflict_event = replica_access && acc_we
                            && ((replica_in_set0 && sets_busy[0]) || (replica_in_set1 && sets_busy[1]));
 
+  // A set falls free when its bit of SETS_BUSY goes from 1 to 0
+  logic [1:0] sets_busy_last;
+  logic       set_free_event;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      sets_busy_last <= '0;
+    end else begin
+      sets_busy_last <= sets_busy;
+    end
+  end
+
+  assign set_free_event = |(sets_busy_last & ~sets_busy);
+
   // ---------------------------------------------------------------------------
   // Settings
   // ---------------------------------------------------------------------------
@@ -208,6 +222,7 @@ module chn_regs
     status_event[STATUS_STRAY]        = ev_stray;
     status_event[STATUS_CFG_ERROR]    = cfg_error_event;
     status_event[STATUS_SET_CONFLICT] = set_conflict_event;
+    status_event[STATUS_SET_FREE]     = set_free_event;
   end
 
   assign status_clear = write_status ? acc_wdata[STATUS_BITS-1:0] : '0;
diff --git a/tb/chn_tb.sv b/tb/chn_tb.sv
index def2ae3..6244fc5 100644
--- a/tb/chn_tb.sv
+++ b/tb/chn_tb.sv
@@ -125,6 +125,22 @@ module chn_tb;
   bit full_blocks_only = 0;
   bit drained_before_sol = 0;
 
+  // SET_FREE trials: two event pairs, six read and four write bisection
+  // steps, then each boundary tried from both replica sets
+  localparam int SET_FREE_EVENT_PAIRS   = 2;
+  localparam int SET_FREE_READ_PAIRS    = 6;
+  localparam int SET_FREE_WRITE_PAIRS   = 4;
+  localparam int SET_FREE_CONFIRM_PAIRS = 8;
+  localparam int SET_FREE_PAIRS         = SET_FREE_EVENT_PAIRS + SET_FREE_READ_PAIRS + SET_FREE_WRITE_PAIRS
+                                          + SET_FREE_CONFIRM_PAIRS;
+  localparam int STRAY_FIRST            = -8;
+  localparam int FALL_TIMEOUT           = 4000;
+
+  bit trial_busy = 0;
+  bit probe_busy = 0;
+  int pair_trials = 0;
+  int stray_trials = 0;
+
   // ==========================================================================
   // Register shadow
   // ==========================================================================
@@ -177,6 +193,7 @@ module chn_tb;
   logic [79:0] line_mem   [LINE_MAX];
   logic [39:0] reg_mem    [REG_MAX];
   logic [32:0] count_mem  [8];
+  logic [32:0] status_mem [LINE_MAX];
 
   line_entry_t lines [$];
   int          line_offset [$];
@@ -187,11 +204,18 @@ module chn_tb;
   int          epoch_group [$];
   int          reg_count = 0;
   int          replica_words = 0;
+  int          checkpoint_count = 0;
+  int          checkpoints_done = 0;
 
   chn_scoreboard sb = new();
 
+  // The cases' folder from the project's root; a patched copy names its own
   function automatic string case_file(string name);
+`ifdef CHN_CASES
+    return {`CHN_CASES, run_name, "/", name};
+`else
     return {"tests/cases/", run_name, "/", name};
+`endif
   endfunction
 
   task automatic require_file(string path);
@@ -219,6 +243,7 @@ module chn_tb;
     foreach (line_mem[i]) line_mem[i] = '0;
     foreach (reg_mem[i]) reg_mem[i] = '0;
     foreach (count_mem[i]) count_mem[i] = 33'h1_0000_0000;
+    foreach (status_mem[i]) status_mem[i] = 33'h1_0000_0000;
     foreach (replica_shadow[i]) replica_shadow[i] = '0;
     foreach (replica_known[i]) replica_known[i] = 0;
 
@@ -263,6 +288,12 @@ module chn_tb;
       end
       if (entry.unconfigured && !entry.reset_before)
         fail($sformatf("lines.hex line %0d is unconfigured without a core reset", i));
+      if (entry.checkpoint)
+        checkpoint_count++;
+      if (entry.trial && entry.no_sol)
+        stray_trials++;
+      else if (entry.trial)
+        pair_trials++;
       lines.push_back(entry);
       line_offset.push_back(samples);
       line_epoch.push_back(epoch);
@@ -282,6 +313,21 @@ module chn_tb;
     if ((samples > 0 && sample_mem[samples - 1][24]) || !sample_mem[samples][24])
       fail($sformatf("samples.hex does not hold exactly the %0d samples that lines.hex uses", samples));
 
+    if (pair_trials > 0 && (pair_trials != SET_FREE_PAIRS || stray_trials == 0 || stray_trials % 2 != 0))
+      fail($sformatf("lines.hex has %0d SET_FREE trial lines and %0d stray trials, but the run needs %0d and %s",
+                     pair_trials, stray_trials, SET_FREE_PAIRS, "an even number of stray trials"));
+
+    // STATUS and SETS_BUSY at each checkpoint, one entry each
+    if (checkpoint_count > 0) begin
+      require_file(case_file("status.hex"));
+      $readmemh(case_file("status.hex"), status_mem);
+      for (int i = 0; i < checkpoint_count; i++)
+        if (status_mem[i][32])
+          fail($sformatf("status.hex holds fewer than the %0d checkpoints of lines.hex", checkpoint_count));
+      if (!status_mem[checkpoint_count][32])
+        fail($sformatf("status.hex holds more than the %0d checkpoints of lines.hex", checkpoint_count));
+    end
+
     // Expected words
     while (words < WORD_MAX && !word_mem[words][32]) begin
       sb.words.push_back(word_mem[words][31:0]);
@@ -433,7 +479,7 @@ module chn_tb;
   // One four-phase access. A register port reset before the acknowledge
   // abandons it, as software would; a core reset only delays it.
   task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
-                             output logic [31:0] rdata, output bit abandoned);
+                             output logic [31:0] rdata, output bit abandoned, input real raise_at = -1.0);
     int waited;
     port_lock.get(1);
     wait (cfg_rst_n);
@@ -444,6 +490,12 @@ module chn_tb;
       if (++waited > ACK_TIMEOUT)
         fail("cfg_ack still high before a new request");
     end
+    if (raise_at >= 0.0) begin
+      while ($realtime < raise_at - 0.5)
+        @(negedge cfg_clk);
+      if ($realtime > raise_at + 0.5)
+        fail($sformatf("a timed request due at %.3f ns could only be raised at %.3f ns", raise_at, $realtime));
+    end
 
     cfg_addr = address;
     cfg_we = write;
@@ -537,6 +589,13 @@ module chn_tb;
       fail($sformatf("%s: register %02x reads %08x, expected %08x", context_text, address, value, want));
   endtask
 
+  task automatic expect_exact(logic [7:0] address, logic [31:0] want, string context_text);
+    logic [31:0] value;
+    cfg_read(address, value);
+    if (value !== want)
+      fail($sformatf("%s: register %02x reads %08x, expected exactly %08x", context_text, address, value, want));
+  endtask
+
   task automatic expect_irq(bit want, string context_text);
     repeat (4) @(negedge cfg_clk);
     if (cfg_irq !== want)
@@ -742,10 +801,17 @@ module chn_tb;
   task automatic traffic_reset(int index);
     int group = epoch_group[epoch];
     wait (!settings_busy);
+    wait (!probe_busy);
     if (group >= 0 && sb.outstanding(group) > 0)
       fail($sformatf("core reset before line %0d while %0d expected blocks had not arrived, first %s",
                      index, sb.outstanding(group), sb.first_outstanding(group)));
     epoch++;
+    if (run_name == "core_reset") begin
+      probe_busy = 1;
+      fork
+        after_core_reset();
+      join_none
+    end
     pulse_core_reset(4);
   endtask
 
@@ -754,10 +820,28 @@ module chn_tb;
     int total = entry.count + entry.gap;
     int position = line_offset[index];
     bit forked = 0;
+    bit start_held = 0;
+    longint anchor = 0;
     if (total == 0)
       fork_settings(index + 1);
+
+    // A trial line is held until the cycle that its timed request needs
+    if (entry.trial) begin
+      start_trial(index, anchor);
+      forever begin
+        @(negedge clk);
+        if (cycle + 1 >= anchor)
+          break;
+        drive_idle();
+      end
+      if (cycle + 1 != anchor)
+        fail($sformatf("line %0d was due at cycle %0d but can only start at %0d", index, anchor, cycle + 1));
+      start_held = 1;
+    end
+
     for (int step = 0; step < total; step++) begin
-      @(negedge clk);
+      if (!(start_held && step == 0))
+        @(negedge clk);
       if (step < entry.count) begin
         adc_valid = 1'b1;
         adc_sol = step == 0 && !entry.no_sol;
@@ -805,6 +889,8 @@ module chn_tb;
         drive_idle();
         write_registers();
       end
+      if (entry.checkpoint)
+        checkpoint(index);
     end
     @(negedge clk);
     drive_idle();
@@ -880,6 +966,12 @@ module chn_tb;
         end
       end
       "core_reset": begin
+        if (index == 1 && step == 0) begin
+          probe_busy = 1;
+          fork
+            before_core_reset(index);
+          join_none
+        end
         if (index == 0 && step == 512)
           fork
             pulse_port_reset(30.0);
@@ -1219,6 +1311,460 @@ module chn_tb;
              ack_latency_high);
   endtask
 
+  // ==========================================================================
+  // SET_FREE
+  // ==========================================================================
+  // A STATUS access cannot be aimed at a clk cycle from the register port
+  // alone, so each request is placed on the cfg_clk edge whose first clk edge
+  // after it lies a chosen number of cycles (the offset) after the line's or
+  // stray sample's first cycle. The line or sample is held back to suit.
+  // Every such edge lies 1.1 to 1.9 ns after a clk edge, so that the port
+  // crosses into clk at the same offset however many cfg_clk stages it uses.
+  real    clk_rise_time = -1.0;
+  real    clk_rise_period = 0.0;
+  longint clk_rise_number = 0;
+  real    cfg_rise_time = -1.0;
+  real    cfg_fall_time = -1.0;
+  real    cfg_rise_period = 0.0;
+  real    cfg_low_time = 0.0;
+  real    request_sample_time = 0.0;
+  bit     request_seen = 0;
+  bit     request_waiting = 0;
+  longint request_cycle = 0;
+  real    core_leave_time = 0.0;
+
+  int pair_count = 0;
+  int stray_count = 0;
+  int read_low = -1000000;
+  int read_high = 1000000;
+  int write_low = 0;
+  int write_high = 0;
+  bit stray_read_seen [int];
+  bit stray_write_kept [int];
+
+  always @(posedge clk) begin
+    if (clk_rise_time >= 0.0)
+      clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+    clk_rise_number = cycle + 1;
+    if (request_waiting && $realtime > request_sample_time) begin
+      request_cycle = cycle + 1;
+      request_waiting = 0;
+    end
+    if (rst_n && posedges_since_release == 1)
+      core_leave_time = $realtime;
+  end
+
+  always @(negedge cfg_clk)
+    cfg_fall_time = $realtime;
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rise_time >= 0.0)
+      cfg_rise_period = $realtime - cfg_rise_time;
+    cfg_rise_time = $realtime;
+    cfg_low_time = $realtime - cfg_fall_time;
+    if (cfg_req && !request_seen) begin
+      request_seen = 1;
+      request_sample_time = $realtime;
+      request_waiting = 1;
+    end else if (!cfg_req) begin
+      request_seen = 0;
+    end
+  end
+
+  localparam real REQUEST_PHASE_LOW  = 1.1;
+  localparam real REQUEST_PHASE_HIGH = 1.9;
+
+  function automatic real clk_phase(real t);
+    real periods = (t - clk_rise_time) / clk_rise_period;
+    return (periods - $floor(periods)) * clk_rise_period;
+  endfunction
+
+  // Cycle of the first clk rising edge after time t, or 0 where t or one of
+  // the next three cfg_clk edges is out of phase
+  function automatic longint clk_edge_after(real t);
+    real phase = clk_phase(t);
+    if (phase < REQUEST_PHASE_LOW || phase > REQUEST_PHASE_HIGH)
+      return 0;
+    for (int stage = 1; stage <= 3; stage++) begin
+      real later = clk_phase(t + stage * cfg_rise_period);
+      if (later < 0.6 || later > clk_rise_period - 0.6)
+        return 0;
+    end
+    return clk_rise_number + longint'($floor((t - clk_rise_time) / clk_rise_period)) + 1;
+  endfunction
+
+  task automatic plan_request(input longint earliest, input int offset, output real raise_at, output longint anchor);
+    real lead = $realtime + 3.0 * cfg_rise_period;
+    for (int k = 1; k < 100000; k++) begin
+      real rise = cfg_rise_time + k * cfg_rise_period;
+      longint request = clk_edge_after(rise);
+      if (rise - cfg_low_time >= lead && request != 0 && request - offset >= earliest) begin
+        raise_at = rise - cfg_low_time;
+        anchor = request - offset;
+        return;
+      end
+    end
+    fail("no cfg_clk edge can take a timed request");
+  endtask
+
+  // Every accepted line up to this one has sent all its blocks
+  function automatic bit lines_out(int index);
+    int group = epoch_group[epoch];
+    for (int previous = index; previous >= 0 && line_epoch[previous] == line_epoch[index]; previous--)
+      if (line_number[previous] >= 0 && !sb.line_complete(group, line_number[previous]))
+        return 0;
+    return 1;
+  endfunction
+
+  task automatic start_trial(input int index, output longint anchor);
+    real raise_at;
+    wait (!trial_busy);
+    trial_busy = 1;
+    if (lines[index].no_sol) begin
+      int half = stray_trials / 2;
+      bit write = stray_count >= half;
+      int offset = STRAY_FIRST + stray_count % half;
+      stray_count++;
+      plan_request(cycle + 3, offset, raise_at, anchor);
+      fork
+        automatic bit trial_write = write;
+        automatic int trial_offset = offset;
+        automatic real trial_raise = raise_at;
+        automatic longint trial_anchor = anchor;
+        stray_trial(trial_write, trial_offset, trial_raise, trial_anchor);
+      join_none
+    end else begin
+      int pair = pair_count++;
+      if (pair < SET_FREE_EVENT_PAIRS) begin
+        anchor = cycle + 2;
+        fork
+          automatic int trial_index = index;
+          automatic int trial_pair = pair;
+          automatic longint trial_anchor = anchor;
+          event_pair(trial_index, trial_pair, trial_anchor);
+        join_none
+      end else begin
+        bit write;
+        int offset;
+        next_trial(pair, write, offset);
+        plan_request(cycle + 3, offset, raise_at, anchor);
+        fork
+          automatic int trial_index = index;
+          automatic bit trial_write = write;
+          automatic int trial_offset = offset;
+          automatic real trial_raise = raise_at;
+          automatic longint trial_anchor = anchor;
+          set_free_trial(trial_index, trial_write, trial_offset, trial_raise, trial_anchor);
+        join_none
+      end
+    end
+  endtask
+
+  // Bisection of the read and write boundaries, then each boundary twice
+  task automatic next_trial(input int pair, output bit write, output int offset);
+    int step = pair - SET_FREE_EVENT_PAIRS;
+    if (step < SET_FREE_READ_PAIRS) begin
+      write = 0;
+      offset = read_high - read_low > 1 ? (read_low + read_high) / 2 : (step % 2 ? read_high : read_low);
+      return;
+    end
+
+    step -= SET_FREE_READ_PAIRS;
+    if (step == 0) begin
+      if (read_high - read_low != 1)
+        fail($sformatf("the read boundary of SET_FREE is still between offsets %0d and %0d", read_low, read_high));
+      write_low = read_high - 9;
+      write_high = read_high + 7;
+    end
+    if (step < SET_FREE_WRITE_PAIRS) begin
+      write = 1;
+      offset = write_high - write_low > 1 ? (write_low + write_high) / 2 : (step % 2 ? write_high : write_low);
+      return;
+    end
+
+    step -= SET_FREE_WRITE_PAIRS;
+    if (step == 0 && write_high - write_low != 1)
+      fail($sformatf("the write boundary of SET_FREE is still between offsets %0d and %0d", write_low, write_high));
+    write = step < 4;
+    case (step / 2)
+      0:       offset = write_low;
+      1:       offset = write_high;
+      2:       offset = read_low;
+      default: offset = read_high;
+    endcase
+  endtask
+
+  task automatic note_outcome(bit write, int offset, bit set_free, bit replica_set);
+    string what = $sformatf("%s of STATUS at offset %0d from a set %0d line", write ? "write" : "read", offset,
+                            replica_set);
+    $display("SET_FREE trial: %s, SET_FREE %0d", what, set_free);
+    if (!write) begin
+      if (offset >= read_high && !set_free)
+        fail($sformatf("%s does not see SET_FREE, but a read at offset %0d did", what, read_high));
+      if (offset <= read_low && set_free)
+        fail($sformatf("%s sees SET_FREE, but a read at offset %0d did not", what, read_low));
+      if (set_free && offset < read_high)
+        read_high = offset;
+      if (!set_free && offset > read_low)
+        read_low = offset;
+    end else begin
+      if (offset <= write_low && !set_free)
+        fail($sformatf("%s cleared SET_FREE, but one at offset %0d left it set", what, write_low));
+      if (offset >= write_high && set_free)
+        fail($sformatf("%s left SET_FREE set, but one at offset %0d cleared it", what, write_high));
+      if (set_free && offset > write_low)
+        write_low = offset;
+      if (!set_free && offset < write_high)
+        write_high = offset;
+    end
+  endtask
+
+  // The rise of a set alone must not set SET_FREE
+  task automatic expect_rise_only(int index, longint anchor);
+    logic [31:0] value;
+    bit replica_set = lines[index].replica_set;
+    wait (cycle >= anchor + 64);
+    cfg_read(ADDR_STATUS, value);
+    if (value[STATUS_SET_FREE])
+      fail($sformatf("STATUS reads %08x %0d cycles into line %0d, though set %0d has only risen since %s", value,
+                     request_cycle - anchor, index, replica_set, "SET_FREE was cleared"));
+    cfg_read(ADDR_SETS_BUSY, value);
+    if (value[1:0] != 2'b01 << replica_set)
+      fail($sformatf("SETS_BUSY reads %08x during line %0d of set %0d alone", value, index, replica_set));
+  endtask
+
+  // Event pair: the first line's set falls while the second line holds the
+  // other set, found by reading STATUS until SET_FREE is set
+  task automatic event_pair(int index, int pair, longint anchor);
+    logic [31:0] value;
+    bit replica_set = lines[index].replica_set;
+    int offset;
+    int last_clear;
+    expect_rise_only(index, anchor);
+    last_clear = request_cycle - anchor;
+
+    wait (cycle >= anchor + lines[index].count);
+    forever begin
+      cfg_read(ADDR_STATUS, value);
+      offset = request_cycle - anchor;
+      if (value[STATUS_SET_FREE])
+        break;
+      last_clear = offset;
+      if (offset > lines[index].count + FALL_TIMEOUT) begin
+        cfg_read(ADDR_SETS_BUSY, value);
+        fail($sformatf("SET_FREE is still 0 %0d cycles after line %0d of set %0d started, SETS_BUSY %02x", offset,
+                       index, replica_set, value[1:0]));
+      end
+    end
+    cfg_read(ADDR_SETS_BUSY, value);
+    if (value[1:0] != 2'b10 >> replica_set)
+      fail($sformatf("SETS_BUSY reads %02x once SET_FREE is set after set %0d fell with set %0d busy", value[1:0],
+                     replica_set, !replica_set));
+    expect_irq(1, $sformatf("SET_FREE set by set %0d and enabled", replica_set));
+    $display("SET_FREE event: set %0d fell with set %0d busy, read 0 at offset %0d and 1 at %0d", replica_set,
+             !replica_set, last_clear, offset);
+
+    // Polled requests are not phase-aligned, which can move them by a cycle
+    read_low = last_clear - 2 > read_low ? last_clear - 2 : read_low;
+    read_high = offset + 2 < read_high ? offset + 2 : read_high;
+    if (read_low >= read_high)
+      fail($sformatf("SET_FREE reads 0 at offset %0d but 1 at %0d in another pair", read_low, read_high));
+
+    if (pair == 1) begin
+      if (line_first[index + 1] < 0 || line_last[index + 1] >= 0)
+        fail($sformatf("the register port reset must fall inside line %0d, which is not being sent", index + 1));
+      port_reset_with_irq();
+    end
+    trial_busy = 0;
+  endtask
+
+  task automatic set_free_trial(int index, bit write, int offset, real raise_at, longint anchor);
+    logic [31:0] value;
+    logic [31:0] busy;
+    bit abandoned;
+    bit replica_set = lines[index].replica_set;
+    expect_rise_only(index, anchor);
+
+    if (raise_at - 60.0 > $realtime)
+      #(raise_at - 60.0 - $realtime);
+    port_access(write, ADDR_STATUS, write ? 32'h1 << STATUS_SET_FREE : 32'h0, value, abandoned, raise_at);
+    if (request_cycle - anchor != offset)
+      fail($sformatf("timed request taken at offset %0d, planned %0d", request_cycle - anchor, offset));
+
+    // After a write, wait for the fall before reading the outcome
+    if (write) begin
+      do begin
+        cfg_read(ADDR_SETS_BUSY, busy);
+        if (cycle - anchor > lines[index].count + FALL_TIMEOUT)
+          fail($sformatf("set %0d is still busy %0d cycles after line %0d started", replica_set, cycle - anchor,
+                         index));
+      end while (busy[replica_set]);
+      cfg_read(ADDR_STATUS, value);
+      expect_irq(value[STATUS_SET_FREE], $sformatf("write at offset %0d, STATUS %02x", offset, value));
+    end
+
+    // Only a trial finished before the other set falls is valid
+    cfg_read(ADDR_SETS_BUSY, busy);
+    if (!busy[!replica_set])
+      fail($sformatf("set %0d fell before the outcome of the trial on line %0d was read", !replica_set, index));
+    note_outcome(write, offset, value[STATUS_SET_FREE], replica_set);
+    trial_busy = 0;
+  endtask
+
+  task automatic stray_trial(bit write, int offset, real raise_at, longint anchor);
+    logic [31:0] value;
+    bit abandoned;
+    port_access(write, ADDR_STATUS, write ? 32'h1 << STATUS_STRAY : 32'h0, value, abandoned, raise_at);
+    if (request_cycle - anchor != offset)
+      fail($sformatf("timed request taken at offset %0d from a stray sample, planned %0d", request_cycle - anchor,
+                     offset));
+    wait (cycle >= anchor + 40);
+    if (write) begin
+      cfg_read(ADDR_STATUS, value);
+      stray_write_kept[offset] = value[STATUS_STRAY];
+    end else begin
+      stray_read_seen[offset] = value[STATUS_STRAY];
+    end
+    cfg_write(ADDR_STATUS, 1 << STATUS_STRAY);
+    trial_busy = 0;
+  endtask
+
+  // SET_FREE and STRAY follow one rule where a write meets the event, so the
+  // distance from the last write that leaves the bit set to the first read
+  // that sees it must be the same for both
+  task automatic set_free_summary();
+    int half = stray_trials / 2;
+    int stray_read = 0;
+    int stray_write = 0;
+    bit found = 0;
+    for (int offset = STRAY_FIRST; offset < STRAY_FIRST + half; offset++) begin
+      if (!stray_read_seen.exists(offset) || !stray_write_kept.exists(offset))
+        fail($sformatf("no STRAY trial at offset %0d", offset));
+      if (stray_read_seen[offset] && !found) begin
+        found = 1;
+        stray_read = offset;
+      end else if (!stray_read_seen[offset] && found) begin
+        fail($sformatf("a read at offset %0d misses STRAY that one at %0d saw", offset, stray_read));
+      end
+    end
+    if (!found || stray_read == STRAY_FIRST)
+      fail("the read boundary of STRAY lies outside the offsets tried");
+
+    found = 0;
+    for (int offset = STRAY_FIRST + half - 1; offset >= STRAY_FIRST; offset--) begin
+      if (stray_write_kept[offset] && !found) begin
+        found = 1;
+        stray_write = offset;
+      end else if (!stray_write_kept[offset] && found) begin
+        fail($sformatf("a write at offset %0d clears STRAY that one at %0d left set", offset, stray_write));
+      end
+    end
+    if (!found || stray_write == STRAY_FIRST + half - 1)
+      fail("the write boundary of STRAY lies outside the offsets tried");
+
+    $display("SET_FREE: a write at offset %0d leaves it set and at %0d clears it, a read sees it from %0d",
+             write_low, write_high, read_high);
+    $display("STRAY: a write at offset %0d leaves it set and at %0d clears it, a read sees it from %0d",
+             stray_write, stray_write + 1, stray_read);
+    if (read_high - write_low != stray_read - stray_write)
+      fail($sformatf("%s, but the last write that keeps SET_FREE comes %0d cycles before the first read %s %0d",
+                     "a STATUS write meeting the event must leave the bit set", read_high - write_low,
+                     "that sees it, and for STRAY", stray_read - stray_write));
+    $display("SET_FREE kept by the write at offset %0d, which meets the event in its cycle", write_low);
+  endtask
+
+  // SET_FREE and the interrupt across a register port reset in mid-traffic
+  task automatic port_reset_with_irq();
+    logic [31:0] value;
+    int rise_edge = 0;
+    if (cfg_irq !== 1'b1)
+      fail($sformatf("cfg_irq is %b before a register port reset with SET_FREE set and enabled", cfg_irq));
+    @(negedge cfg_clk);
+    #3.0;
+    pulse_port_reset(50.0);
+    fork
+      for (int edge_count = 1; edge_count <= 8; edge_count++) begin
+        @(posedge cfg_clk);
+        #1.0;
+        if (cfg_irq === 1'b1 && rise_edge == 0)
+          rise_edge = edge_count;
+        else if (cfg_irq !== 1'b1 && rise_edge != 0)
+          fail($sformatf("cfg_irq fell again at cfg_clk edge %0d after a register port reset", edge_count));
+      end
+      begin
+        cfg_read(ADDR_STATUS, value);
+        if (!value[STATUS_SET_FREE])
+          fail($sformatf("first access after a register port reset: STATUS reads %08x, SET_FREE lost", value));
+        expect_exact(ADDR_IRQ_ENABLE, shadow[ADDR_IRQ_ENABLE], "IRQ_ENABLE after a register port reset");
+      end
+    join
+    if (rise_edge < 4 || rise_edge > 5)
+      fail($sformatf("cfg_irq is 1 again from cfg_clk edge %0d after a register port reset ends, %s", rise_edge,
+                     "not two or three cycles after the port leaves reset at the second edge"));
+    $display("register port reset with SET_FREE set: cfg_irq 1 again from cfg_clk edge %0d", rise_edge);
+  endtask
+
+  // SET_FREE set and a set busy when a core reset cuts a line
+  task automatic before_core_reset(int index);
+    logic [31:0] value;
+    if (!lines_out(index - 1))
+      fail($sformatf("line %0d started before every earlier line had left", index));
+    cfg_read(ADDR_STATUS, value);
+    if (!value[STATUS_SET_FREE])
+      fail($sformatf("STATUS reads %08x after line %0d left, SET_FREE not set", value, index - 1));
+    cfg_read(ADDR_SETS_BUSY, value);
+    if (value[1:0] != 2'b01 << lines[index].replica_set)
+      fail($sformatf("SETS_BUSY reads %02x during line %0d of set %0d", value[1:0], index, lines[index].replica_set));
+    expect_irq(1, "SET_FREE set and enabled before a core reset");
+    probe_busy = 0;
+  endtask
+
+  // The request goes up while the core is in reset, so it is served as the
+  // core leaves reset
+  task automatic after_core_reset();
+    logic [31:0] value;
+    wait (!rst_n);
+    cfg_read(ADDR_STATUS, value);
+    if (request_time >= core_leave_time)
+      fail("the first request after a core reset went up after the core had left reset");
+    if ((value & STATUS_MASK) != 0)
+      fail($sformatf("first access after a core reset: STATUS reads %08x", value));
+    expect_exact(ADDR_SETS_BUSY, 0, "SETS_BUSY after a core reset that cut a line");
+    expect_exact(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset");
+    expect_irq(0, "after a core reset");
+    repeat (200) @(negedge clk);
+    expect_exact(ADDR_STATUS, 0, "STATUS 200 cycles after a core reset, with only an ignored line since");
+    probe_busy = 0;
+  endtask
+
+  task automatic checkpoint(int index);
+    logic [31:0] value;
+    logic [31:0] want = status_mem[checkpoints_done][31:0];
+    string where = $sformatf("checkpoint %0d after line %0d", checkpoints_done, index);
+    longint waited = 0;
+    wait (!trial_busy);
+    while (!lines_out(index)) begin
+      @(negedge clk);
+      if (++waited > 40000)
+        fail($sformatf("%s: lines still sending after %0d cycles", where, waited));
+    end
+
+    cfg_read(ADDR_STATUS, value);
+    if ((value & STATUS_MASK) != (want & STATUS_MASK))
+      fail($sformatf("%s: STATUS reads %08x, the model gives %08x", where, value, want & STATUS_MASK));
+    cfg_read(ADDR_SETS_BUSY, value);
+    if (value[1:0] != want[17:16])
+      fail($sformatf("%s: SETS_BUSY reads %08x, the model gives %0d", where, value, want[17:16]));
+    expect_irq(|(want & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), where);
+
+    cfg_write(ADDR_STATUS, 1 << STATUS_SET_FREE);
+    want[STATUS_SET_FREE] = 0;
+    expect_exact(ADDR_STATUS, want & STATUS_MASK, {where, " after writing 1 to SET_FREE"});
+    expect_irq(|(want & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), {where, " after writing 1 to SET_FREE"});
+    checkpoints_done++;
+  endtask
+
   // ==========================================================================
   // Checks after traffic
   // ==========================================================================
@@ -1227,6 +1773,7 @@ module chn_tb;
   task automatic drain();
     longint quiet = 0;
     longint seen = words_received;
+    wait (!trial_busy && !probe_busy);
     while (sb.outstanding(-1) > 0) begin
       @(negedge clk);
       if (words_received != seen) begin
@@ -1269,7 +1816,7 @@ module chn_tb;
     if (value[3:0] != 0)
       fail($sformatf("QUEUE reads %08x with every line sent and out", value));
     expect_register(ADDR_SETS_BUSY, 0, "with every line out");
-    expect_irq(|(status[5:0] & shadow[ADDR_IRQ_ENABLE][5:0]), $sformatf("STATUS %02x, IRQ_ENABLE %02x", status,
+    expect_irq(|(status & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), $sformatf("STATUS %02x, IRQ_ENABLE %02x", status,
                shadow[ADDR_IRQ_ENABLE]));
   endtask
 
@@ -1281,13 +1828,13 @@ module chn_tb;
 
     // STATUS write-one-to-clear, bit by bit
     cfg_read(ADDR_STATUS, status);
-    status &= 32'h3F;
-    for (int b = 0; b < 6; b++)
+    status &= STATUS_MASK;
+    for (int b = 0; b <= STATUS_SET_FREE; b++)
       if (status[b]) begin
         cfg_write(ADDR_STATUS, 1 << b);
         status[b] = 0;
         expect_register(ADDR_STATUS, status, $sformatf("STATUS after writing 1 to bit %0d alone", b));
-        expect_irq(|(status[5:0] & shadow[ADDR_IRQ_ENABLE][5:0]), $sformatf("STATUS %02x", status));
+        expect_irq(|(status & shadow[ADDR_IRQ_ENABLE] & STATUS_MASK), $sformatf("STATUS %02x", status));
       end
 
     // Counters clear on any write
@@ -1329,8 +1876,17 @@ module chn_tb;
     expect_irq(1, "CFG_ERROR set, IRQ_ENABLE 10");
     cfg_write(ADDR_IRQ_ENABLE, 0);
     expect_irq(0, "CFG_ERROR set, IRQ_ENABLE 00");
-    cfg_write(ADDR_STATUS, 32'h3F);
-    expect_register(ADDR_STATUS, 0, "STATUS after writing 3F");
+
+    // STATUS and IRQ_ENABLE have seven bits, and the upper ones read 0
+    cfg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_exact(ADDR_IRQ_ENABLE, STATUS_MASK, "IRQ_ENABLE after writing FFFFFFFF");
+    expect_exact(ADDR_STATUS, 1 << STATUS_CFG_ERROR, "STATUS with CFG_ERROR alone set");
+    expect_irq(1, "CFG_ERROR set, IRQ_ENABLE 7F");
+    cfg_write(ADDR_IRQ_ENABLE, 1 << STATUS_SET_FREE);
+    expect_exact(ADDR_IRQ_ENABLE, 1 << STATUS_SET_FREE, "IRQ_ENABLE after writing 40");
+    expect_irq(0, "CFG_ERROR set, IRQ_ENABLE 40");
+    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_exact(ADDR_STATUS, 0, "STATUS after writing FFFFFFFF");
 
     // REPLICA_DATA reads back with auto-increment and wraps from 255 to 0
     cfg_write(ADDR_REPLICA_ADDR, 0);
@@ -1462,7 +2018,7 @@ module chn_tb;
     reset_both();
 
     cfg_read(ADDR_ID, id_value);
-    if (id_value[31:16] != 16'h4348 || id_value[7:0] != 8'h01)
+    if (id_value[31:16] != 16'h4348 || id_value[7:0] != 8'h02)
       fail($sformatf("ID reads %08x", id_value));
     taps = id_value[15:8];
     if (taps < 4 || taps > 20 || taps % 2 != 0)
@@ -1475,6 +2031,8 @@ module chn_tb;
     write_registers();
     send_lines();
     drain();
+    if (pair_trials > 0)
+      set_free_summary();
 `ifdef CHN_INTERNAL_CHECKS
     expect_gates_closed();
 `endif
diff --git a/tb/chn_tb_pkg.sv b/tb/chn_tb_pkg.sv
index 6dd9bd7..3f1a84d 100644
--- a/tb/chn_tb_pkg.sv
+++ b/tb/chn_tb_pkg.sv
@@ -35,6 +35,8 @@ package chn_tb_pkg;
   localparam int STATUS_STRAY        = 3;
   localparam int STATUS_CFG_ERROR    = 4;
   localparam int STATUS_SET_CONFLICT = 5;
+  localparam int STATUS_SET_FREE     = 6;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_007F;
 
   localparam int LINE_LEN_RESET = 12288;
   localparam int BUDGET_RESET   = 4;
@@ -55,8 +57,8 @@ package chn_tb_pkg;
       ADDR_RSHIFT:       return 32'h0000_001F;
       ADDR_QUANT:        return 32'h0000_00F7;
       ADDR_CHAN_SHIFT:   return 32'h0000_001F;
-      ADDR_STATUS:       return 32'h0000_003F;
-      ADDR_IRQ_ENABLE:   return 32'h0000_003F;
+      ADDR_STATUS:       return STATUS_MASK;
+      ADDR_IRQ_ENABLE:   return STATUS_MASK;
       ADDR_SETS_BUSY:    return 32'h0000_0003;
       ADDR_QUEUE:        return 32'h0000_FF0F;
       ADDR_REPLICA_ADDR: return 32'h0000_00FF;
@@ -89,6 +91,8 @@ package chn_tb_pkg;
     bit reset_before;
     bit unconfigured;
     bit disabled;
+    bit checkpoint;
+    bit trial;
     int gap;
   } line_entry_t;
 
@@ -105,6 +109,8 @@ package chn_tb_pkg;
     entry.reset_before = value[47];
     entry.unconfigured = value[48];
     entry.disabled     = value[49];
+    entry.checkpoint   = value[50];
+    entry.trial        = value[51];
     entry.gap          = int'(value[79:64]);
     return entry;
   endfunction
