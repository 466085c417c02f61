#!/bin/sh
# Mutants of the credit-flag logic, which the patched bench must catch
#   eco/run_mutants.sh PATCHED_COPY BUILD
set -eu

if [ $# -ne 2 ]; then
  echo "usage: eco/run_mutants.sh PATCHED_COPY BUILD" >&2
  exit 2
fi
copy=$(cd "$1" && pwd)
mkdir -p "$2"
build=$(cd "$2" && pwd)
# A mutant that survives, a patch that does not apply, a bench that does not build and a
# run without a verdict all fail the script
tsv=$build/credit_overflow_mutants.tsv
printf 'mutant\tchange\tcaught_by\n' > "$tsv"
survivors=0

fail() {
  echo "run_mutants: $1" >&2
  exit 1
}

verilate() {
  (cd "$1" && verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal \
    --top-module mre_tb -f tb/mre_tb.f $3 -Mdir "$2" -j 4) > "$2.log" 2>&1
}

# A run catches the mutant when the bench or an RTL assertion reports a failure
judge() {
  log=$1
  shift
  "$@" > "$log" 2>&1 && status=0 || status=$?
  if grep -q -e '^BENCH FAIL' -e 'Assertion failed' "$log"; then
    echo caught
  elif [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    echo passed
  else
    echo broken
  fi
}

# Name and change of the mutant, its patch on stdin
mutant() {
  name=$1
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp -R "$copy/rtl" "$copy/tb" "$dir/src/"
  cat > "$dir/$name.patch"
  patch -p1 -d "$dir/src" --batch --fuzz=0 --no-backup-if-mismatch < "$dir/$name.patch" > "$dir/patch.log" ||
    fail "$name: the patch does not apply (see $dir/patch.log)"
  verilate "$dir/src" "$dir/obj" "" || fail "$name: the bench does not build (see $dir/obj.log)"

  caught=""
  for plusargs in "+test=overflow" "+test=reset_overflow" "+test=workload" "+test=random +seed=1"; do
    log=$dir/$(echo "$plusargs" | tr ' +=' '_..' | sed 's/^\.//').log
    verdict=$(judge "$log" "$dir/obj/Vmre_tb" $plusargs)
    [ "$verdict" != broken ] || fail "$name: no verdict in $log"
    if [ "$verdict" = caught ]; then
      caught="${caught:+$caught, }$plusargs"
    fi
  done

  # The edge at which a STATUS access takes effect is seen only with the monitor bound in
  if [ -z "$caught" ]; then
    verilate "$dir/src" "$dir/meet" tb/mre_status_meet.sv || fail "$name: the bench with the monitor does not build"
    verdict=$(judge "$dir/meet_overflow.log" "$dir/meet/Vmre_tb" +test=overflow)
    [ "$verdict" != broken ] || fail "$name: no verdict in $dir/meet_overflow.log"
    if [ "$verdict" = caught ]; then
      caught="+test=overflow with mre_status_meet.sv"
    fi
  fi

  if [ -z "$caught" ]; then
    survivors=$((survivors + 1))
    caught=survived
  fi
  printf '%s\t%s\t%s\n' "$name" "$2" "$caught" >> "$tsv"
  printf '%-24s %s\n' "$name" "$caught"
}

mutant full_bit2 "full[p] taken from counter bit 2 instead of bit 3" <<'EOF'
--- a/rtl/mre_quadrant.sv
+++ b/rtl/mre_quadrant.sv
@@ -209,3 +209,3 @@
     assign returned = credit_late[p];
-    assign full[p] = credit[p][CREDIT_W-1];
+    assign full[p] = credit[p][CREDIT_W-2];
 
EOF

mutant port15_ignored "event ORs ports 0 to 14 only, port 15 ignored" <<'EOF'
--- a/rtl/mre_quadrant.sv
+++ b/rtl/mre_quadrant.sv
@@ -243,3 +243,3 @@
   always_ff @(posedge clk_free) begin
-    overflow <= |(credit_late & full);
+    overflow <= |(credit_late[14:0] & full[14:0]);
   end
EOF

mutant full_unless_leaving "full[p] cleared while a copy of port p leaves, so the return in the leave cycle is not flagged" <<'EOF'
--- a/rtl/mre_quadrant.sv
+++ b/rtl/mre_quadrant.sv
@@ -209,3 +209,3 @@
     assign returned = credit_late[p];
-    assign full[p] = credit[p][CREDIT_W-1];
+    assign full[p] = credit[p][CREDIT_W-1] && !leaves;
 
EOF

mutant event_two_cycles "event registered twice, flag set at e + 4" <<'EOF'
--- a/rtl/mre_quadrant.sv
+++ b/rtl/mre_quadrant.sv
@@ -242,4 +242,7 @@
   // the register loads zero at the second, long before rst falls.
+  logic overflow_early;
+
   always_ff @(posedge clk_free) begin
-    overflow <= |(credit_late & full);
+    overflow_early <= |(credit_late & full);
+    overflow <= overflow_early;
   end
EOF

mutant event_from_first_stage "event taken from credit_early, flag set at e + 2 against the counter one edge early" <<'EOF'
--- a/rtl/mre_quadrant.sv
+++ b/rtl/mre_quadrant.sv
@@ -243,3 +243,3 @@
   always_ff @(posedge clk_free) begin
-    overflow <= |(credit_late & full);
+    overflow <= |(credit_early & full);
   end
EOF

mutant flag_gated_clock "flags clocked by the gated table clock instead of clk_free" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -273,3 +273,3 @@
   // for one free-clock cycle only.
-  always_ff @(posedge clk_free) begin
+  always_ff @(posedge clk) begin
     if (rst) begin
EOF

mutant clear_clears_all "a write with any one in bits 10:7 clears all four flags" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -277,3 +277,3 @@
     end else if (local_write & hit_status) begin
-      credit_overflow <= (credit_overflow & ~command_wdata[10:7]) | overflow;
+      credit_overflow <= (credit_overflow & ~{4{|command_wdata[10:7]}}) | overflow;
     end else begin
EOF

mutant clear_bits_6_3 "flags cleared by write bits 6:3 instead of 10:7" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -277,3 +277,3 @@
     end else if (local_write & hit_status) begin
-      credit_overflow <= (credit_overflow & ~command_wdata[10:7]) | overflow;
+      credit_overflow <= (credit_overflow & ~command_wdata[6:3]) | overflow;
     end else begin
EOF

mutant write_loses_event "an event in the cycle of any STATUS write is lost" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -277,3 +277,3 @@
     end else if (local_write & hit_status) begin
-      credit_overflow <= (credit_overflow & ~command_wdata[10:7]) | overflow;
+      credit_overflow <= credit_overflow & ~command_wdata[10:7];
     end else begin
EOF

mutant clear_wins "an event in the cycle of its own clearing write is cleared" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -277,3 +277,3 @@
     end else if (local_write & hit_status) begin
-      credit_overflow <= (credit_overflow & ~command_wdata[10:7]) | overflow;
+      credit_overflow <= (credit_overflow | overflow) & ~command_wdata[10:7];
     end else begin
EOF

mutant flag_not_reset "flags not reset by rst" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -275,3 +275,3 @@
     if (rst) begin
-      credit_overflow <= '0;
+      credit_overflow <= credit_overflow;
     end else if (local_write & hit_status) begin
EOF

mutant read_bits_shifted "flags read at bits 11:8" <<'EOF'
--- a/rtl/mre_tables.sv
+++ b/rtl/mre_tables.sv
@@ -293,3 +293,3 @@
       if (hit_status) begin
-        local_rdata = {21'b0, credit_overflow, dropped, status};
+        local_rdata = {20'b0, credit_overflow, 1'b0, dropped, status};
       end else if (hit_drops) begin
EOF

mutant quadrants_swapped "quadrant q's event sets flag 3 - q" <<'EOF'
--- a/rtl/mre.sv
+++ b/rtl/mre.sv
@@ -483,3 +483,3 @@
       .eg_data      (eg_data_q[q]),
-      .overflow     (overflow[q]),
+      .overflow     (overflow[3 - q]),
       .result_valid (result_valid[q]),
EOF

if [ "$survivors" -ne 0 ]; then
  fail "$survivors mutants survived (see $tsv)"
fi
