Release 1.1 model change: scanner pause with held time, revision ID 0x02
diff --git a/model/maa_model.py b/model/maa_model.py
index 81216ad..52d688c 100644
--- a/model/maa_model.py
+++ b/model/maa_model.py
@@ -36,6 +36,8 @@ ERROR_RESERVED = 2
 
 # address: (name, default, width, low, high), ranges of the writable ones.
 # The high end of SCAN_INTERVAL depends on the size (interval_limit).
+# SCAN_INTERVAL also stores 0, the pause, for a write whose bits [15:0] are
+# all zero.
 WRITABLE = {
     0x001: ("SCAN_INTERVAL", 64, 9, 3, None),
     0x002: ("TIMEOUT", 1000, 16, 1, 32767),
@@ -54,6 +56,10 @@ COUNTER_ADDRESS = {
 }
 LANE_COUNTER_BASE = 0x018
 
+# ID: 0x4D41 in [31:16], the revision in [15:8], BANKS in [7:0]
+ID_BASE = 0x4D410000
+REVISION = 0x02
+
 # A sweep of every row must fit in half the timestamp range, and the other
 # half is left for steps that wait on replicate_ready.
 SWEEP_TICKS = 32768
@@ -174,6 +180,10 @@ class State:
     def open_count(self):
         return sum(1 for entry in self.contexts if entry is not None)
 
+    @property
+    def paused(self):
+        return self.register(0x001) == 0
+
 
 def reset_state(banks=4):
     if banks not in (4, 8):
@@ -223,6 +233,10 @@ def _open(state, transaction):
 
 def clamp(address, data, banks=4):
     _, _, width, low, high = WRITABLE[address]
+
+    # Only a write with bits [15:0] all zero pauses, so 0x200 still gives 3
+    if address == 0x001 and data & 0xFFFF == 0:
+        return 0
     if high is None:
         high = interval_limit(banks)
     value = data & ((1 << width) - 1)
@@ -241,7 +255,7 @@ def _write(state, transaction):
 def read_register(state, address):
     address &= 0xFFF
     if address == 0x000:
-        return 0x4D410100 | state.banks
+        return ID_BASE | REVISION << 8 | state.banks
     if address in WRITABLE:
         return state.register(address)
     if address == 0x005:
@@ -382,7 +396,10 @@ def scan_step(state):
 
 
 def _tick(state, blocked=False):
-    if state.timer_held:
+    # The core time holds while the timer is in reset or the scanner is
+    # paused, so ages freeze and no step falls due. A pause adds no wait, and
+    # the sweep resumes with the rest of the interval at the next row.
+    if state.timer_held or state.paused:
         return state, []
 
     state = dataclasses.replace(state, time=(state.time + 1) & TIME_MASK)
@@ -515,7 +532,7 @@ def self_test():
     _check("writes clamp to the register ranges",
            clamped == [64, 3, 5, 1, 32767, 3, 128], failures)
     state, words = run([read_request(0x000)], banks=8)
-    _check("ID register carries the size", words == [ReadReply(0, 0x4D410108)], failures)
+    _check("ID register carries the size", words == [ReadReply(0, 0x4D410208)], failures)
 
     # waits of steps past the sweep's slack, counted once per sweep
     stall = [Transaction("tick", blocked=True)]
@@ -537,12 +554,71 @@ def self_test():
            state.open_count == 0 and state.register(0x004) == 3
            and state.counter("opens") == 0, failures)
 
+    # release 1.1: only a write with bits [15:0] all zero pauses
+    writes = (0, 1, 2, 3, 64, 65, 0x1FF, 0x200, 0x400, 0xFFFF0000)
+    _, words = run([item for data in writes
+                    for item in (write_request(0x001, data), read_request(0x001))]
+                   + [read_request(0x000)])
+    _check("SCAN_INTERVAL stores 0 for a zero write and clamps the rest, ID 0x4D410204",
+           [word.data for word in words] == [0, 3, 3, 3, 64, 64, 64, 3, 3, 0, 0x4D410204],
+           failures)
+
+    # R20: a context with its retries used and a timestamp 200 ticks old is
+    # the next row. A pause of 100,000 ticks leaves its age at 200, so the
+    # visit after the resume passes it and the one a sweep later closes it.
+    start = reset_state()
+    entry = Context(pending=1, nack=0, port=3, sequence=40, stamp=0, retry=3)
+    start = _set_context(start, 4 * 9, entry)
+    start = dataclasses.replace(start, time=200, scan_row=9, scan_ticks=63)
+    state, words = run([write_request(0x001, 0)] + [TICK] * 100_000, state=start)
+    held = state.time
+    state, words = run([write_request(0x001, 64), TICK, read_request(0x005)], state=state)
+    first_visit = state.scan_row == 10 and words == [ReadReply(5, 201)]
+    state, words = run([TICK] * (64 * 256 - 1), state=state)
+    before = words
+    state, words = run([TICK], state=state)
+    _check("pause holds the time and ages, the context closes a sweep after the resume",
+           held == 200 and first_visit and before == []
+           and words == [Reply("nack_status", 4 * 9, 3, 40, 3)], failures)
+
+    # R21: waits before the pause count, ticks of the pause add nothing
+    stall = [Transaction("tick", blocked=True)]
+    setup = [write_request(0x001, 64), write_request(0x002, 32767), open_request(1, 1, 0, 0)]
+    pause = [write_request(0x001, 0)] + stall * 40_000 + [write_request(0x001, 64)]
+    state, _ = run(setup + [TICK] * 64 + stall * 100 + pause + stall * 100 + [TICK] * 64 * 300)
+    paused_overruns = read_register(state, 0x016)
+    state, _ = run(setup + [TICK] * 64 + stall * 40_200 + [TICK] * 64 * 300)
+    _check("a pause with the step waiting adds no overrun, the same wait unpaused does",
+           paused_overruns == 0 and read_register(state, 0x016) == 1, failures)
+
+    # resume at the row after the last step, with the rest of the interval
+    state, _ = run([write_request(0x001, 10), open_request(2, 1, 0, 0)] + [TICK] * 25
+                   + [write_request(0x001, 0)] + [TICK] * 1000 + [write_request(0x001, 10)]
+                   + [TICK] * 4)
+    waiting = (state.scan_row, state.scan_ticks, state.time)
+    state, _ = run([TICK], state=state)
+    _check("resume steps row 2 after the 5 ticks left of its interval",
+           waiting == (2, 9, 29) and (state.scan_row, state.scan_ticks) == (3, 0), failures)
+
+    # a timer reset inside a pause, and a core reset that ends one
+    state, _ = run([TICK] * 10 + [write_request(0x001, 0)] + [TICK] * 5
+                   + [Transaction("timer_reset")] + [TICK] * 5 + [Transaction("timer_release")]
+                   + [TICK] * 5)
+    held = state.time
+    state, _ = run([write_request(0x001, 3)] + [TICK] * 3, state=state)
+    _check("timer reset inside a pause, time held then resumed by single steps",
+           held == 10 and state.time == 13, failures)
+    state, _ = run([write_request(0x001, 0), Transaction("core_reset")] + [TICK] * 7)
+    _check("core reset ends a pause with the interval at 64",
+           state.register(0x001) == 64 and state.time == 7, failures)
+
     # the checks must be able to fail
     _, words = run([open_request(5, 0b11, 3, 100), record(0, 5, 0, 100)])
     wrong = words == [Reply("completion", 5, 3, 100, 0)]
     _check("a wrong expectation is caught (one ACK of two never completes)",
            not wrong, failures)
     _check("a wrong clamp is caught", clamp(0x002, 0xEA60) != 0xEA60, failures)
+    _check("the release 1.0 clamp of a zero interval is caught", clamp(0x001, 0) != 3, failures)
 
     print(f"{len(failures) == 0 and 'self-test passed' or 'self-test FAILED'}")
     return 0 if not failures else 1
diff --git a/model/model.mk b/model/model.mk
index 2f4115c..73aa9e3 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -19,9 +19,13 @@ relief_SIZE     := 2 1 1 4 2
 
 model: model-reference model-context model-bank
 
+# Cases of release 1.1 that cases.lst leaves out, since release 1.0 fails them
+MODEL_RELEASE_CASES := tests/cases/pause_retry_exhausted.case
+
 model-reference:
 	python3 model/maa_model.py --self-test
 	python3 model/run_cases.py
+	python3 model/run_cases.py $(MODEL_RELEASE_CASES)
 
 model-context: $(MODEL_BUILD)/context
 	$(MODEL_BUILD)/context > $(MODEL_BUILD)/context.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/context.log; exit 1; }
