Release 1.1 case: the R20 pause past the time range with no retry left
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
