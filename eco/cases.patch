Release 1.1 case change: the two directed cases that read ID expect revision 0x02, and the R20 pause case past the time range
diff --git a/tests/cases/pause_retry_exhausted.case b/tests/cases/pause_retry_exhausted.case
new file mode 100644
index 0000000..3a74092
--- /dev/null
+++ b/tests/cases/pause_retry_exhausted.case
@@ -0,0 +1,34 @@
+# ============================================================================
+# pause_retry_exhausted.case : pause past the time range, no retry left
+# ============================================================================
+
+# R20: context 400 (row 100) has no retry left and is 150 ticks old when the
+# scanner pauses for 70,000 ticks. Its age holds, so the first visit after the
+# resume passes it at about 300 ticks, and the next, a sweep later at about
+# 1070, closes it. A time that ran through the pause would give an age of
+# (300 + 70,000) mod 65,536 = 4,764 at the first visit.
+
+write 001 00000003
+write 002 000003e8
+write 004 00000000
+open 400 0000000000000001 5 77
+ticks 150
+
+# Paused: TIME holds and no step is taken
+write 001 00000000
+read_in 005 00000080 000000d0
+ticks 70000
+read_in 005 00000080 000000d0
+read 001 00000000
+read 016 00000000
+drain 2000
+
+# Resumed: the first visit passes the context
+write 001 00000003
+ticks 400
+drain 200
+
+# The visit a sweep later closes it
+expect 0 nack_status 400 5 77 000
+drain 20000
+read 016 00000000
diff --git a/tests/cases/r8_reply_ready_toggle.case b/tests/cases/r8_reply_ready_toggle.case
index f44cc1f..b1d56bc 100644
--- a/tests/cases/r8_reply_ready_toggle.case
+++ b/tests/cases/r8_reply_ready_toggle.case
@@ -9,7 +9,7 @@ ready reply 0
 open 40 0000000000000000 4 1
 open 41 0000000000000000 4 2
 open 42 0000000000000000 4 3
-read 000 4d410104
+read 000 4d410204
 read 004 00000003
 wait 40
 ready reply 1
diff --git a/tests/cases/reply_stall_then_ack.case b/tests/cases/reply_stall_then_ack.case
index 7882089..2f39a35 100644
--- a/tests/cases/reply_stall_then_ack.case
+++ b/tests/cases/reply_stall_then_ack.case
@@ -10,7 +10,7 @@ open 100 0000000000000000 1 1
 open 101 0000000000000000 1 2
 open 102 0000000000000000 1 3
 open 103 0000000000000000 1 4
-read 000 4d410104
+read 000 4d410204
 read 001 00000040
 read 004 00000003
 open 104 0000000000000300 9 4242
