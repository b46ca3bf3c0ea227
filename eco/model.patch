diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-23 07:38:27.514240431 +0000
+++ b/model/README.rst	2026-12-23 07:41:32.640994422 +0000
@@ -43,6 +43,7 @@
 ``at_risk``       paired before a core reset and not confirmed by ``idle``
 ``waiting``       paired, not yet processed and not lost
 ``lost``          still waiting at a core reset, so never processed and without beats
+``head_miss``     processed with NEXT set and without its head, which sets STATUS HEAD_MISS
 ``beats``         the LLR beats with their ``llr_last`` flag, empty while ``result`` is ``None``
 ================  ===================================================================================
 
@@ -90,6 +91,20 @@
 before output 509 until the head is decided, so no beat of it can have left. A block with NEXT clear is
 processed at its pairing, as in release 1.0.
 
+STATUS bit 4, HEAD_MISS, is set when a block with NEXT is processed and its head is absent. The
+design sets it in pass 1, as the issue that would shift chip 512 in proceeds, so the bit follows
+the block's processing and not its pairing, and a block dropped by the pairing or lost to a core
+reset never sets it. A read between a block start and that issue can return the bit as 0, so the
+cases read it after the block's first beat. A core reset clears the bit and a control reset keeps
+it, as for bits 0 to 3.
+
+A write to STATUS counts when any of bits [4:0] is set. It clears those bits and asks for a
+transfer to the core like a write to NOISE or SWEEPS. ``StreamModel.requests`` counts these asks
+(counted writes, the release of the control reset and each core reset). In the design a write
+made while a transfer is in flight waits for that transfer's four phases, so a write of bit 4
+alone delays a NOISE or SWEEPS write that follows it. The stream model cannot show that delay,
+and a case that relies on it orders the model's events as the design sees them.
+
 Running
 -------
 
@@ -110,7 +125,12 @@
 the stream model with ``BlockEqualizer`` calls whose neighbours are chosen by hand from the rule:
 contiguous blocks, a block held for its head, a framing error among chips 0..2 of the next block
 and one after chip 2, a wrong tag, a pairing drop of the next block and of a descriptor alone, a
-core reset and a block with NEXT clear. It exits non-zero on any failure.
+core reset and a block with NEXT clear. The HEAD_MISS cases cover each way of missing the head
+with NEXT set and clear, a framing error after chip 2, a drop of the next block, a dropped
+block, a block lost to a core reset, a head shown absent before a late descriptor and before a
+stale descriptor that the pairing drops, and the register rules of bit 4 (write 1 to clear, a
+write of bit 4 alone as a counted write, bits [15:5], both resets). It exits non-zero on any
+failure.
 
 ``convergence.py`` runs the decision loop from reset for four channels (a 90 degree phase, a
 level 6 dB low, a one-chip path offset and the nominal channel) and prints per case the first
diff -ruN a/model/eigg_eq_model.py b/model/eigg_eq_model.py
--- a/model/eigg_eq_model.py	2026-12-23 07:38:27.514491490 +0000
+++ b/model/eigg_eq_model.py	2026-12-23 07:38:36.863039483 +0000
@@ -22,6 +22,8 @@
 STATUS_SMP_FRAME = 0x2
 STATUS_DESC_FRAME = 0x4
 STATUS_PAIR = 0x8
+STATUS_HEAD_MISS = 0x10
+STATUS_BITS = 0x1F
 
 NEXT_BIT = 12
 
@@ -823,6 +825,7 @@
     next_block: bool = False
     tail: list = None
     lost: bool = False
+    head_miss: bool = False
 
     @property
     def waiting(self):
@@ -889,6 +892,7 @@
         self.control = {"noise": NOISE_DEFAULT, "sweeps": SWEEPS_DEFAULT}
         self.core_copy = dict(self.control)
         self.core_status = 0
+        self.requests = 0
 
     # sample and descriptor links
 
@@ -984,9 +988,14 @@
                                             output.noise_floor, output.sweeps,
                                             tail=output.tail, head=output.head)
 
-            # SAT is set during processing, well after the pairing, and PAIR at the real start
+            # SAT is set during processing, well after the pairing, and PAIR at the real start.
+            # HEAD_MISS is set in pass 1, once the head is known, so a block lost before then
+            # never sets it
             if result.saturated:
                 self.core_status |= STATUS_SAT
+            if output.next_block and output.head is None:
+                output.head_miss = True
+                self.core_status |= STATUS_HEAD_MISS
             output.result = result
             self.waiting.pop(0)
 
@@ -1005,8 +1014,8 @@
                 self.control["sweeps"] = data & 7
                 self._transfer()
         elif address == REG_STATUS:
-            if data & 0xF:
-                self.core_status &= ~(data & 0xF)
+            if data & STATUS_BITS:
+                self.core_status &= ~(data & STATUS_BITS)
                 self._transfer()
         return True
 
@@ -1028,8 +1037,10 @@
         return self.core_status
 
     def _transfer(self):
-        # the crossing is taken as settled before the next event
+        # the crossing is taken as settled before the next event. Each call is one request to the
+        # core, which a write made right after it waits behind in the design
         if not self.control_in_reset:
+            self.requests += 1
             self.core_copy = dict(self.control)
 
     # resets
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py	2026-12-23 07:38:27.514568485 +0000
+++ b/model/selftest.py	2026-12-23 07:39:55.924289310 +0000
@@ -727,7 +727,8 @@
                             (blocks[2].samples, words_with(blocks[2], 1, True), None, blocks[3].samples[:3]),
                             (blocks[3].samples, words_with(blocks[3], 2, False), blocks[2].samples[508:], None)],
                    "framing error among chips 0..2")
-    expect_equal(stream.status, model.STATUS_SMP_FRAME, "SMP_FRAME")
+    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_HEAD_MISS, "SMP_FRAME and HEAD_MISS")
+    expect_equal([output.head_miss for output in stream.outputs], [True, False, False], "block 0 misses its head")
 
 
 def test_next_framing_error_after_head():
@@ -764,7 +765,8 @@
     for index, block in enumerate(blocks):
         send_samples(stream, block, index)
     stream.sample_word(0, True, 0)
-    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME, "PAIR and the closing word")
+    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME | model.STATUS_HEAD_MISS,
+                 "PAIR, the closing word and the head that it leaves absent")
     expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                             (blocks[2].samples, words_with(blocks[2], 2, True), None, None)],
                    "block 1 dropped")
@@ -779,7 +781,8 @@
     for index, block in enumerate(blocks):
         send_samples(stream, block, index)
     stream.sample_word(0, True, 0)
-    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME, "PAIR and the closing word")
+    expect_equal(stream.status, model.STATUS_PAIR | model.STATUS_SMP_FRAME | model.STATUS_HEAD_MISS,
+                 "PAIR, the closing word and the head that it leaves absent")
     expect_outputs(stream, [(blocks[0].samples, words_with(blocks[0], 0, True), None, blocks[1].samples[:3]),
                             (blocks[1].samples, words_with(blocks[1], 1, True), blocks[0].samples[508:], None)],
                    "stale descriptor dropped")
@@ -835,6 +838,123 @@
                    "NEXT clear on block 1")
 
 
+# head miss
+
+def head_miss_status(next_block, follow):
+    # block 0 with or without NEXT, then the words after its chip 511 as follow sends them
+    blocks = contiguous_blocks(2, 40)
+    stream = started_stream()
+    send_samples(stream, blocks[0], 0)
+    send_descriptor(stream, words_with(blocks[0], 0, next_block))
+    expect(stream.status & model.STATUS_HEAD_MISS == 0, "HEAD_MISS before the head is known")
+    follow(stream, [model.pack_sample_word(chip) for chip in blocks[1].samples[:3]])
+    expect(stream.outputs[0].result is not None, "block 0 processed")
+    return stream
+
+
+def test_head_miss_ways():
+    ways = {
+        "smp_last right after chip 511": lambda stream, words: stream.sample_word(words[0], True, 1),
+        "smp_last on chip 1": lambda stream, words: [stream.sample_word(words[n], n == 1, 1 if n == 0 else 3)
+                                                     for n in range(2)],
+        "smp_last on chip 2": lambda stream, words: [stream.sample_word(words[n], n == 2, 1 if n == 0 else 3)
+                                                     for n in range(3)],
+        "tag 2 after tag 0": lambda stream, words: stream.sample_word(words[0], False, 2),
+    }
+    for way, follow in ways.items():
+        stream = head_miss_status(True, follow)
+        expect(stream.outputs[0].head_miss, f"{way}: block 0 misses its head")
+        expect_equal(stream.status & model.STATUS_HEAD_MISS, model.STATUS_HEAD_MISS, f"{way}: HEAD_MISS")
+        stream = head_miss_status(False, follow)
+        expect(not stream.outputs[0].head_miss, f"{way}, NEXT clear: no head miss")
+        expect_equal(stream.status & model.STATUS_HEAD_MISS, 0, f"{way}, NEXT clear: HEAD_MISS")
+    stream = head_miss_status(True, lambda stream, words: [stream.sample_word(word, False, 1 if n == 0 else 3)
+                                                           for n, word in enumerate(words)])
+    expect_equal(stream.status, 0, "head of three good words")
+
+
+def test_head_miss_kept_clear():
+    # a framing error after chip 2 and a drop of the next block leave the head valid
+    blocks = contiguous_blocks(3, 41)
+    stream = started_stream()
+    send_samples(stream, blocks[0], 0)
+    send_descriptor(stream, words_with(blocks[0], 0, True))
+    send_samples(stream, blocks[1], 1, count=100)
+    expect_equal(stream.status, model.STATUS_SMP_FRAME, "framing error after chip 2")
+    send_samples(stream, blocks[1], 1)
+    send_samples(stream, blocks[2], 2)
+    send_descriptor(stream, words_with(blocks[2], 2, False))
+    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR, "next block dropped by the pairing")
+    expect_equal([output.head_miss for output in stream.outputs], [False, False], "no head miss")
+
+    # a sample block dropped by the pairing after its head was shown absent
+    stream = started_stream()
+    send_samples(stream, blocks[0], 0)
+    stream.sample_word(0, True, 1)
+    send_samples(stream, blocks[1], 1)
+    send_descriptor(stream, words_with(blocks[1], 1, False))
+    expect_equal(len(stream.outputs), 1, "block 0 dropped")
+    expect_equal(stream.status, model.STATUS_SMP_FRAME | model.STATUS_PAIR, "dropped block")
+
+    # a block held for its head and lost to a core reset
+    stream = started_stream()
+    send_samples(stream, blocks[0], 0)
+    send_descriptor(stream, words_with(blocks[0], 0, True))
+    stream.core_reset()
+    stream.sample_word(0, True, 1)
+    expect(stream.outputs[0].lost and not stream.outputs[0].head_miss, "lost block")
+    expect_equal(stream.status, 0, "status after the reset")
+
+
+def test_head_miss_late_descriptor():
+    # the head is shown absent before the descriptor comes, so HEAD_MISS follows NEXT of that descriptor
+    blocks = contiguous_blocks(3, 42)
+    for next_block in (False, True):
+        stream = started_stream()
+        send_samples(stream, blocks[0], 0)
+        stream.sample_word(model.pack_sample_word(blocks[1].samples[0]), False, 3)
+        expect(stream.block_queue[0].head_known, "head known before the descriptor")
+        send_descriptor(stream, words_with(blocks[0], 0, next_block))
+        expect_equal(stream.status, model.STATUS_HEAD_MISS if next_block else 0, f"NEXT {next_block}")
+
+    # a stale descriptor with NEXT is dropped after the head was shown absent
+    stream = started_stream()
+    send_samples(stream, blocks[0], 0)
+    stream.sample_word(model.pack_sample_word(blocks[1].samples[0]), False, 3)
+    send_descriptor(stream, words_with(blocks[2], 3, True))
+    send_descriptor(stream, words_with(blocks[0], 0, False))
+    expect_equal(len(stream.outputs), 1, "block 0 paired")
+    expect_equal(stream.status, model.STATUS_PAIR, "stale descriptor with NEXT")
+
+
+def test_head_miss_register():
+    stream = head_miss_status(True, lambda stream, words: stream.sample_word(words[0], False, 2))
+    expect_equal(stream.register_read(model.REG_STATUS), 0x10, "HEAD_MISS set")
+    requests = stream.requests
+    stream.register_write(model.REG_STATUS, 0xFFE0)
+    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0x10, requests),
+                 "bits 15:5 alone are no write")
+    stream.register_write(model.REG_STATUS, 0x000F)
+    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0x10, requests + 1),
+                 "bits 3:0 leave HEAD_MISS")
+    stream.register_write(model.REG_STATUS, 0x0010)
+    expect_equal((stream.register_read(model.REG_STATUS), stream.requests), (0, requests + 2),
+                 "bit 4 alone clears HEAD_MISS with a request of its own")
+    stream.register_write(model.REG_STATUS, 0x0010)
+    expect_equal(stream.requests, requests + 3, "a clear of a clear bit still sends a request")
+
+    # a control reset keeps the bit and a core reset clears it
+    stream = head_miss_status(True, lambda stream, words: stream.sample_word(words[0], True, 1))
+    expect_equal(stream.status, model.STATUS_HEAD_MISS | model.STATUS_SMP_FRAME, "early smp_last")
+    stream.control_reset_assert()
+    expect_equal(stream.register_read(model.REG_STATUS), None, "no read in control reset")
+    expect_equal(stream.register_write(model.REG_STATUS, 0x1F), False, "no write in control reset")
+    stream.control_reset_release()
+    expect_equal(stream.register_read(model.REG_STATUS), 0x12, "kept by the control reset")
+    stream.core_reset()
+    expect_equal(stream.register_read(model.REG_STATUS), 0, "cleared by the core reset")
+
+
 TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 
