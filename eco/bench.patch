diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 07:38:27.513698697 +0000
+++ b/tb/README.rst	2026-12-23 08:14:59.341952766 +0000
@@ -2,9 +2,11 @@
 =========
 
 ``eigg_eq_tb`` drives the equalizer ``eigg_eq`` at its ports only and compares every LLR beat with
-the reference model. Each run reads one case file from ``tests/cases``. The case files are written
-by ``tests/gen_cases.py``, which builds the stimulus with the channel model and obtains the expected
-beats and register values from the port-level model in ``model/``.
+the reference model. Each run reads one case file from the ``tests/cases`` beside the ``tb`` folder
+that the bench was built from, so a copy of the sources that ``scripts/eco_source.sh`` patched runs
+its own cases from the repository root. The case files are written by ``tests/gen_cases.py``, which
+builds the stimulus with the channel model and obtains the expected beats and register values from
+the port-level model in ``model/``.
 
 Operation
 ---------
@@ -28,7 +30,8 @@
 register only on a falling edge of its reset: the synchronized reset inside the design can start
 at 0, and a register behind a clock gate that stays closed during reset would otherwise keep its
 initial value. A run whose checks fail prints ``BENCH FAIL`` with the reason and stops through
-``$fatal``.
+``$fatal``. A register read that fails gives its number among the reads of the run, counted from 1,
+and the notes at the top of the ``head_miss`` case name what each of its STATUS reads checks.
 
 The following rules are checked in every run:
 
@@ -77,6 +80,15 @@
 - Each run has a cycle budget (``config cycles``), after which it fails with the state of every
   thread.
 - Where a case sets ``config block_limit``, the block time must stay under it.
+- An ``align`` line names a sample word count, a register access count and a number of core cycles.
+  The word must be accepted exactly that many core cycles after the control edge at which the bench
+  saw that access acknowledged. A sample thread that waits for the access and then offers the word
+  is accepted one cycle after that edge when ``smp_ready`` is high, so the line fails when the word
+  had to wait. This places a core event against the register crossing to the cycle, because the
+  edge that sees the acknowledge is the edge that raises the request to the core.
+- A ``held`` line names a block whose pass 1 must hold for its head, because the word that settles
+  the head is accepted too late for the issue of chip 512. The bench fails when that word came in
+  time, so a placement that relies on the hold cannot pass without it.
 
 Runs
 ----
@@ -178,6 +190,28 @@
        and block 10, which comes after block 9 has left, takes neither. Last, the start of block 12
        is set by the drop of block 11, and that of block 14 by two drops in a row (block 13
        dropped as older than a descriptor, which is then dropped as older than block 14).
+   * - ``+test=head_miss``
+     - STATUS HEAD_MISS against the events that decide a head, read after the first beat of each
+       block, with the blocks numbered as sent. Blocks 1, 2 and 3 have NEXT and set the bit, because
+       the words after their chip 511 carry ``smp_last`` on the first word, a wrong tag on the first
+       word and ``smp_last`` on the third, each while the block is in pass 1. A write of 0x0F leaves
+       the bit and a write of 0x10 alone clears it. It stays clear for block 4, whose next block is
+       cut after chip 99, and for block 5, whose next block the pairing drops. Blocks 8 and 9 have
+       their heads shown absent before their descriptors come, by a wrong tag and by ``smp_last``
+       right after chip 511, and only block 9, with NEXT, sets the bit. Block 10, with NEXT clear, has its head shown absent before a stale descriptor with NEXT
+       that the pairing drops, and the bit stays clear. Block 0 takes its last word in the core
+       cycle after a NOISE write that follows a write of 0x10, so it latches the old noise floor,
+       because the NOISE write waits behind the transfer of the clear. Blocks 11 and 12 hold pass 1
+       for a withheld head. For block 11 a read and a clear go back to back, and the word that
+       settles the head is accepted in the cycle after the read is acknowledged, so the clear lands
+       5 or 6 core cycles after the set, while pass 1 still shifts chips 513 and 514 in, and the bit
+       must stay clear to the end of the block. For block 12 the word is accepted in the cycle after
+       the clear is acknowledged. The clear then reaches the core bits at the third core edge after
+       the control edge that raises the request, through the two flip-flops of the request
+       synchronizer and the capture edge, which is the edge at which the set lands, and the set
+       must win. A core reset clears the bit and a control reset keeps it, each read in the first
+       control cycle after the release and, for the control reset, again once the defaults have
+       reached the core.
 
 What the runs leave out
 -----------------------
@@ -187,9 +221,9 @@
 ``tests/gen_cases.py`` builds, and by the broken copies of the RTL below.
 None of them is covered by another run.
 
-* A framing error among chips 0 to 2 of the next block is run on chip 1 only
-  (``neighbours``, block 0). ``smp_last`` on chip 0 or on chip 2 of a next
-  block is not run.
+* A framing error among chips 0 to 2 of the next block is run on chip 1
+  (``neighbours``, block 0), on chip 0 and on chip 2 (``head_miss``, blocks 1
+  and 3).
 * The rule that a block takes no tail after a core reset is held three times:
   the reset clears the sequencer's record that the block before had NEXT and
   the input writer's flag that a chip 0 followed a chip 511 directly, and the
@@ -211,6 +245,25 @@
   ``neighbours``) and 4 (``workload``) only. Their timing at sweep counts 1
   and 3 is given by the exact timing rule, but no run checks it.
 
+The run ``head_miss`` of release 1.2 leaves out these cases.
+
+* The set and the clear in the same core cycle rest on the request
+  synchronizer being two flip-flops deep with the clear taken at the next
+  edge, as the Eigg-EQ Specification, section Register crossing, describes it.
+  A crossing one cycle faster would make the case a clear before the set,
+  which reads the same, and no port shows the cycle of the clear. A crossing
+  one cycle slower fails the run.
+* A write of 0x10 ahead of a NOISE write is run for one block start, one core
+  cycle after the NOISE write is acknowledged. Other starts within the time
+  that the transfer of the clear takes, and a SWEEPS write after 0x10, are not
+  run.
+* STATUS is not read between a block start and its issue of chip 512, where
+  the model cannot give the bit.
+* A block whose head is absent and which a core reset loses before its issue
+  of chip 512 is not run, because the reset clears the bit in any case.
+* A STATUS clear lost to a control reset, a write of bits [15:5] alone and
+  ``smp_last`` on chip 1 of the next block are not run for HEAD_MISS.
+
 Broken copies of the RTL
 ------------------------
 
@@ -224,6 +277,11 @@
 failure. Both stay outside CI. The bench numbers blocks in its verdicts by
 their LLR output, so blocks dropped by pairing are not counted there.
 
+The patches of ``eco/broken`` break one rule of HEAD_MISS each on the patched sources of release 1.2,
+and each names the run ``head_miss`` and the verdict, mostly the number of the STATUS read that must
+fail. ``scripts/broken_rtl.sh`` runs them with ``SOURCE`` naming a copy of the sources that
+``scripts/eco_source.sh`` has patched, whose ``rtl/``, ``tb/`` and ``tests/cases`` it then uses.
+
 A run can also be given a case file directly with ``+case=FILE``.
 
 Regenerating the cases
diff -ruN a/tb/eigg_eq_tb.sv b/tb/eigg_eq_tb.sv
--- a/tb/eigg_eq_tb.sv	2026-12-23 07:38:27.513805056 +0000
+++ b/tb/eigg_eq_tb.sv	2026-12-23 08:02:49.766227678 +0000
@@ -151,6 +151,10 @@
   int          drop_block[$];
   int          drop_samples[$];
   int          drop_descriptors[$];
+  int          align_words[$];
+  int          align_accesses[$];
+  int          align_cycles[$];
+  int          held_block[$];
   longint      cycle_budget = 400000;
   int          tail_cycles = 2000;
   int          llr_duty = 100;
@@ -187,6 +191,7 @@
   longint      beat_offered = 0;
   longint      smp_cycle[$];
   longint      desc_cycle[$];
+  longint      ack_cycle[$];
 
   // thread state
   int          tail_left = -1;
@@ -229,6 +234,8 @@
   logic [15:0] reg_expect = 16'd0;
   logic [15:0] reg_mask = 16'd0;
   bit          reg_ack_before = 1'b0;
+  int          reg_read_count = 0;
+  int          reg_read_number = 0;
   int          reg_mark_count = 0;
   int          regs_done_count = 0;
   int          ctrl_asserted_count = 0;
@@ -410,6 +417,18 @@
           drop_samples.push_back(b);
           drop_descriptors.push_back(c);
         end
+      end else if (thread == "align") begin
+        fields = $sscanf(line, "%s %d %d %d", thread, a, b, c);
+        if (fields != 4 || a < 1 || b < 1) known = 1'b0;
+        else begin
+          align_words.push_back(a);
+          align_accesses.push_back(b);
+          align_cycles.push_back(c);
+        end
+      end else if (thread == "held") begin
+        fields = $sscanf(line, "%s %d", thread, a);
+        if (fields != 2 || a < 0) known = 1'b0;
+        else held_block.push_back(a);
       end else if (operation == "wait") begin
         fields = $sscanf(line, "%s %s %s %d", thread, operation, name, b);
         a = event_code(name);
@@ -500,11 +519,27 @@
     end
   end
 
+  // the cases lie in tests/cases beside the folder of this file, so a patched copy of the sources
+  // runs its own cases from the project's root
+  function automatic string source_root();
+    string source;
+    int    slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source.getc(i) == "/") begin
+        slashes++;
+        if (slashes == 2) return source.substr(0, i);
+      end
+    end
+    return slashes == 1 ? "" : "../";
+  endfunction
+
   initial begin
     string test;
     string path;
     if (!$value$plusargs("case=%s", path)) begin
-      if ($value$plusargs("test=%s", test)) path = {"tests/cases/", test, ".txt"};
+      if ($value$plusargs("test=%s", test)) path = {source_root(), "tests/cases/", test, ".txt"};
       else fail("no +test=NAME or +case=FILE given");
     end
     if (!failed) load_case(path);
@@ -610,6 +645,15 @@
         hold = smp_cycle[timing_head[i] - 1] + HEAD_TO_ISSUE - start - timing_head_cycles[i];
       end
 
+      for (int h = 0; h < held_block.size(); h++) begin
+        if (held_block[h] == timing_block[i] && hold == 0) begin
+          fail($sformatf("block %0d was not held for its head: its head was settled by sample word %0d at cycle %0d, %s",
+                         timing_block[i], timing_head[i], timing_head[i] > 0 ? smp_cycle[timing_head[i] - 1] : -1,
+                         $sformatf("and chip 512 was due at cycle %0d", start + timing_head_cycles[i])));
+          return;
+        end
+      end
+
       // pass 2 waits for u_ss1 while the block before still formats its beats
       pass2 = start + hold + timing_cycles[i] - PASS2_TO_NEXT_START;
       delay = 0;
@@ -649,6 +693,32 @@
       previous_release = timing_beats[i] > 0 ? offer_cycle[timing_first[i] + timing_beats[i] - 1] : -1;
     end
     if (drop_index != drop_block.size()) fail($sformatf("drop %0d names no block with timing", drop_index));
+    for (int h = 0; h < held_block.size(); h++) begin
+      bit timed;
+      timed = 1'b0;
+      for (int i = 0; i < timing_block.size(); i++) if (timing_block[i] == held_block[h]) timed = 1'b1;
+      if (!timed) fail($sformatf("held block %0d has no timing", held_block[h]));
+    end
+  endtask
+
+  // sample words placed against the control edge that saw a register access acknowledged
+  task automatic check_alignment();
+    longint distance;
+    for (int i = 0; i < align_words.size(); i++) begin
+      if (align_words[i] > smp_cycle.size() || align_accesses[i] > ack_cycle.size()) begin
+        fail($sformatf("alignment %0d: only %0d sample words and %0d register accesses", i, smp_cycle.size(),
+                       ack_cycle.size()));
+        return;
+      end
+      distance = smp_cycle[align_words[i] - 1] - ack_cycle[align_accesses[i] - 1];
+      if (distance != align_cycles[i]) begin
+        fail($sformatf("sample word %0d was accepted %0d core cycles after register access %0d was acknowledged, %s %0d",
+                       align_words[i], distance, align_accesses[i], "expected", align_cycles[i]));
+        return;
+      end
+      $display("alignment: sample word %0d accepted %0d core cycles after register access %0d", align_words[i],
+               distance, align_accesses[i]);
+    end
   endtask
 
   task automatic finish_run();
@@ -662,6 +732,8 @@
     end
     check_timing();
     if (failed) return;
+    check_alignment();
+    if (failed) return;
     for (int i = 0; i < check_index.size(); i++) begin
       if (check_index[i] >= last_beat_cycle.size() || check_reference[i] >= last_beat_cycle.size()) begin
         fail($sformatf("block time check %0d against %0d: only %0d blocks received", check_index[i],
@@ -1056,12 +1128,13 @@
         end else if (reg_write && reg_rdata !== 16'd0) begin
           fail($sformatf("write to register %0h acknowledged with reg_rdata %h, expected 0", reg_address, reg_rdata));
         end else if (!reg_write && (reg_rdata & reg_mask) !== (reg_expect & reg_mask)) begin
-          fail($sformatf("register %0h read %h, expected %h (mask %h) at control cycle %0d", reg_address, reg_rdata,
-                         reg_expect, reg_mask, ctrl_cycle));
+          fail($sformatf("read %0d: register %0h read %h, expected %h (mask %h) at control cycle %0d", reg_read_number,
+                         reg_address, reg_rdata, reg_expect, reg_mask, ctrl_cycle));
         end
         if (!reg_write) $display("register %0h read %h at control cycle %0d", reg_address, reg_rdata, ctrl_cycle);
         regs_done_count++;
         regs_done <= regs_done_count;
+        ack_cycle.push_back(cycle);
         reg_busy = 1'b0;
         drive_reg_req <= 1'b0;
       end else if (reg_strict && reg_age >= 2) begin
@@ -1084,6 +1157,10 @@
           case (command.op)
             OP_WRITE, OP_READ: begin
               reg_write = command.op == OP_WRITE;
+              if (!reg_write) begin
+                reg_read_count++;
+                reg_read_number = reg_read_count;
+              end
               reg_address = command.a[3:0];
               reg_expect = command.b[15:0];
               reg_mask = command.c[15:0];
--- a/tests/gen_cases.py	2026-12-23 07:38:27.517003112 +0000
+++ b/tests/gen_cases.py	2026-12-23 08:14:48.649155176 +0000
@@ -37,6 +37,11 @@
 LATE_HEAD_SLEEP = 2600
 # cycles from the last word of a block to the first word of its late next block
 LATE_BLOCK_SLEEP = 3000
+# control cycles from the last beat of a block to the word that settles the withheld head of the block
+# after it, against at most about 2,200 core cycles from that beat to the hold of its pass 1
+HEAD_HOLD_SLEEP = 1000
+# noise floor written right behind a write of STATUS bit 4 alone
+LATE_NOISE = 0x0180
 # cycles from the edge that takes a block's last sample word to the core reset command, so that
 # rst_n falls half a cycle before the block start, while the sequencer asks for its descriptor to be
 # popped and before the edge that pops it
@@ -263,6 +268,10 @@
         self.desc_words = 0
         self.core_resets = 0
         self.reg_marks = 0
+        self.reg_accesses = 0
+        self.reg_reads = 0
+        self.aligned = []
+        self.held = []
         self.lost = 0
         self.extra_cycles = 0
         self.marker_words()
@@ -310,13 +319,20 @@
 
     # registers
 
-    def reg_write(self, address, data):
+    def reg_write(self, address, data, landed=True):
+        # landed=False leaves the model alone, for a write that reaches the core copy only after
+        # events that the caller gives the model first
         self.emit("reg", f"write {address:x} {data:04x}")
-        self.model.register_write(address, data)
+        self.reg_accesses += 1
+        if landed:
+            self.model.register_write(address, data)
 
     def reg_read(self, address, mask=0xFFFF):
         value = self.model.register_read(address)
         self.emit("reg", f"read {address:x} {value:04x} {mask:04x}")
+        self.reg_accesses += 1
+        self.reg_reads += 1
+        return self.reg_reads
 
     def reg_mark(self):
         self.sleep("reg", SYNC_SLEEP)
@@ -389,6 +405,15 @@
         self.model.outputs = []
         self.model.settled = 0
 
+    def align(self, cycles):
+        # the last sample word so far must be accepted this many core cycles after the control
+        # edge that saw the last register access so far acknowledged
+        self.aligned.append((self.smp_words, self.reg_accesses, cycles))
+
+    def hold_for_head(self):
+        # the newest block must hold pass 1 for its head
+        self.held.append(len(self.expected) + len(self.model.outputs) - 1)
+
     def marker_words(self):
         # after a core reset both links discard up to their next marker
         self.sample_word(0, True)
@@ -428,6 +453,8 @@
         for thread in ("reg", "reset", "ready", "desc", "smp"):
             lines += self.threads[thread]
         lines += [f"interval {index} {reference} {tolerance}" for index, reference, tolerance in self.intervals]
+        lines += [f"align {words} {accesses} {cycles}" for words, accesses, cycles in self.aligned]
+        lines += [f"held {number}" for number in self.held]
         lines += self.timing_lines()
         for number, output in enumerate(self.expected):
             descriptor = output.result.descriptor
@@ -739,6 +766,202 @@
     return case
 
 
+def head_miss():
+    case = Case("head_miss", "STATUS HEAD_MISS: each way of missing the head and the heads that are kept, late and "
+                             "dropped descriptors, write 1 to clear, a set against its clear, both resets, and a "
+                             "write of bit 4 alone ahead of a NOISE write")
+    blocks = channel.simulate(channel.nominal_channel(), 16, seed=121, snr_db=SNR_DB,
+                              transmitter=channel.Transmitter(first_block=12))
+    words = [[model.pack_sample_word(chip) for chip in block.samples] for block in blocks]
+    case.extra_cycles = 6 * HEAD_HOLD_SLEEP
+
+    def descriptor(index, tag, next_block=False):
+        block = retag(blocks[index], tag)
+        case.descriptor((with_next(block) if next_block else block).descriptor_words)
+
+    def newest():
+        return len(case.model.outputs) - 1
+
+    def first_beat(thread, output):
+        case.wait(thread, "beats", case.beats_before(output) + 1)
+
+    def status(what):
+        number = case.reg_read(model.REG_STATUS)
+        case.notes.append(f"read {number}: {what}, {case.model.status:#06x}")
+
+    def clear(bits, what):
+        case.reg_write(model.REG_STATUS, bits)
+        case.sleep("reg", SYNC_SLEEP)
+        status(what)
+
+    def read_after(output, what):
+        first_beat("reg", output)
+        case.sleep("reg", SYNC_SLEEP)
+        status(what)
+
+    # block 0 and a write of bit 4 alone with a NOISE write right behind it. The NOISE write waits for
+    # the transfer of the clear, so block 0, whose last word is taken one core cycle after the control
+    # edge that sees the NOISE write acknowledged, latches the old noise floor, where release 1.1
+    # latches the new one
+    descriptor(0, 0)
+    case.sample_words(words[0], 0, count=511)
+    case.wait("reg", "smp", case.smp_words)
+    case.wait("reg", "desc", case.desc_words)
+    requests = case.model.requests
+    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
+    if case.model.requests != requests + 1:
+        raise ValueError("head_miss: a write of STATUS bit 4 alone sends no request to the core")
+    case.reg_write(model.REG_NOISE, LATE_NOISE, landed=False)
+    case.wait("smp", "regs", case.reg_accesses)
+    case.sample_words(words[0], 0, first=511)
+    case.align(1)
+    case.model.register_write(model.REG_NOISE, LATE_NOISE)
+
+    # block 1 with NEXT and smp_last on the first word after its chip 511, which comes in pass 1.
+    # A write of bits 3:0 leaves HEAD_MISS, and a write of bit 4 alone clears it. From here on the word
+    # that settles a head, a framing error or a late descriptor waits for the reads of the block before
+    descriptor(1, 1, True)
+    case.sample_words(words[1], 1)
+    output = newest()
+    first_beat("smp", output - 1)
+    case.sample_word(words[2][0], True, 2)
+    read_after(output, "smp_last right after chip 511 sets HEAD_MISS")
+    clear(0x000F, "a write of 0x0F leaves HEAD_MISS")
+    clear(model.STATUS_HEAD_MISS, "a write of 0x10 alone clears HEAD_MISS")
+    mark = case.reg_mark()
+
+    # block 2 with NEXT, and the block after it tagged 0 instead of 3
+    descriptor(2, 2, True)
+    case.sample_words(words[2], 2)
+    output = newest()
+    case.wait("smp", *mark)
+    case.sample_words(words[3], 0)
+    descriptor(3, 0, True)
+    after = newest()
+    read_after(output, "a first word with the wrong tag sets HEAD_MISS")
+    clear(model.STATUS_HEAD_MISS, "cleared")
+    mark = case.reg_mark()
+
+    # block 3 with NEXT, and smp_last on the third word after its chip 511
+    case.wait("smp", *mark)
+    for n in range(HEAD_WORDS):
+        case.sample_word(words[4][n], n == HEAD_WORDS - 1, 1 if n == 0 else 0)
+    read_after(after, "smp_last on chip 2 of the next block sets HEAD_MISS")
+    clear(model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "cleared")
+    mark = case.reg_mark()
+
+    # block 4 with NEXT keeps its head from a block cut after chip 99
+    case.sample_words(words[4], 1)
+    descriptor(4, 1, True)
+    output = newest()
+    case.wait("smp", *mark)
+    case.sample_words(words[5], 2, last_at=99, count=100)
+    read_after(output, "a framing error after chip 2 of the next block leaves HEAD_MISS clear")
+    clear(model.STATUS_SMP_FRAME, "cleared")
+
+    # block 5 with NEXT keeps its head from block 6, which the pairing drops for lack of a descriptor
+    case.sample_words(words[5], 2)
+    descriptor(5, 2, True)
+    output = newest()
+    case.sample_words(words[6], 3)
+    case.sample_words(words[7], 0)
+    descriptor(7, 0)
+    read_after(output, "a pairing drop of the next block leaves HEAD_MISS clear")
+    clear(model.STATUS_PAIR, "cleared")
+
+    # block 8, NEXT clear, whose head is shown absent before its descriptor comes
+    case.quiesce("smp")
+    case.sample_words(words[8], 1)
+    case.sample_word(words[9][0], False, 3)
+    case.wait("desc", "smp", case.smp_words)
+    descriptor(8, 1)
+    output = newest()
+    read_after(output, "the head absent before the descriptor, NEXT clear: HEAD_MISS stays clear")
+    mark = case.reg_mark()
+
+    # block 9 with NEXT, whose head is shown absent by smp_last right after its chip 511 before its
+    # descriptor comes
+    case.sample_words(words[9], 3, first=1)
+    case.wait("smp", *mark)
+    case.sample_word(words[10][0], True, 0)
+    case.wait("desc", "smp", case.smp_words)
+    descriptor(9, 3, True)
+    output = newest()
+    read_after(output, "the head absent before the descriptor, NEXT set: HEAD_MISS")
+    clear(model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "cleared")
+    mark = case.reg_mark()
+
+    # block 10, NEXT clear, whose head is shown absent before a stale descriptor with NEXT, which the
+    # pairing drops, and then its own descriptor
+    case.sample_words(words[10], 2)
+    case.sample_word(words[11][0], False, 0)
+    case.wait("desc", "smp", case.smp_words)
+    case.wait("desc", *mark)
+    stale = list(with_next(retag(blocks[11], 1)).descriptor_words)
+    case.descriptor(stale)
+    descriptor(10, 2)
+    output = newest()
+    read_after(output, "a stale descriptor with NEXT dropped after the head was shown absent leaves HEAD_MISS clear")
+    clear(model.STATUS_PAIR, "cleared")
+
+    # block 11 with NEXT holds pass 1 for its head. A read and a clear go back to back, and the word
+    # that shows the head absent is taken in the core cycle after the read is acknowledged, so the
+    # clear lands 5 or 6 core cycles after the set, while pass 1 still issues chips 513 and 514
+    case.sample_words(words[11], 0, first=1)
+    descriptor(11, 0, True)
+    output = newest()
+    case.wait("reg", "beats", case.beats_before(output))
+    case.sleep("reg", HEAD_HOLD_SLEEP)
+    case.reg_read(model.REG_NOISE)
+    case.wait("smp", "regs", case.reg_accesses)
+    case.sample_word(words[12][0], False, 2)
+    case.align(1)
+    case.hold_for_head()
+    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
+    case.wait("reg", "beats", case.beats_before(output + 1))
+    case.sleep("reg", SYNC_SLEEP)
+    status("a clear in pass 1 after the set keeps HEAD_MISS clear for the rest of the block")
+
+    # block 12 with NEXT holds pass 1 for its head. A clear is written and the word that shows the head
+    # absent is taken in the core cycle after the clear is acknowledged. The set and the clear then come
+    # in the same core cycle, the third after the control edge that sees the acknowledge, which is the
+    # edge that raises the request, and the set wins. The model takes the clear first
+    case.sample_words(words[12], 2, first=1)
+    descriptor(12, 2, True)
+    output = newest()
+    case.sleep("reg", HEAD_HOLD_SLEEP)
+    case.reg_write(model.REG_STATUS, model.STATUS_HEAD_MISS)
+    case.wait("smp", "regs", case.reg_accesses)
+    case.sample_word(words[13][0], False, 0)
+    case.align(1)
+    case.hold_for_head()
+    read_after(output, "a set in the core cycle of its clear wins")
+
+    # a core reset clears HEAD_MISS
+    case.wait("reset", "regs", case.reg_accesses)
+    case.core_reset()
+    case.wait("reg", "core_released", case.core_resets)
+    status("a core reset clears HEAD_MISS, read in the first control cycle after the release")
+    case.marker_words()
+
+    # block 14 with NEXT, followed by a word with the wrong tag; a control reset keeps HEAD_MISS
+    descriptor(14, 1, True)
+    case.sample_words(words[14], 1)
+    output = newest()
+    case.sample_word(words[15][0], False, 3)
+    read_after(output, "set before the control reset")
+    case.emit("reg", "assert")
+    case.model.control_reset_assert()
+    case.sleep("reg", RESET_HOLD)
+    case.emit("reg", "release")
+    case.model.control_reset_release()
+    status("a control reset keeps HEAD_MISS, read in the first control cycle after the release")
+    case.sleep("reg", SYNC_SLEEP)
+    status("still set once the defaults have reached the core")
+    clear(model.STATUS_HEAD_MISS, "cleared")
+    return case
+
+
 def ctrl_reset():
     case = Case("ctrl_reset", "control reset alone held across two block starts; block time, beats and the "
                               "defaults read in the first control cycle after release")
@@ -1036,7 +1259,7 @@
 
 
 RUNS = {run.__name__: run for run in (workload, sweeps1, llr_stall, input_stall, core_reset, ctrl_reset, framing,
-                                      registers, full_scale, channels, neighbours)}
+                                      registers, full_scale, channels, neighbours, head_miss)}
 
 
 def main():
--- a/design.json	2026-12-23 07:38:27.517669810 +0000
+++ b/design.json	2026-12-23 08:00:02.524644651 +0000
@@ -71,7 +71,8 @@
       "+test=registers",
       "+test=full_scale",
       "+test=channels",
-      "+test=neighbours"
+      "+test=neighbours",
+      "+test=head_miss"
     ],
     "timescale": "1ns/1ps"
   },
