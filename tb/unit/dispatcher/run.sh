#!/bin/sh
# builds the dispatcher testbench for both variants, runs it clean and
# once with every planted fault, which must be caught by the named check
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/dispatcher
mkdir -p "$out"

for variant in "8 24576" "10 32768"; do
  set -- $variant
  dir=$out/c$1
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    -GCLUSTERS=$1 -GSTORE_WORDS=$2 -Mdir "$dir" --top-module tb_dispatcher \
    "$root/rtl/ips_pkg.sv" "$root/rtl/dispatch_queue.sv" "$root/rtl/dispatch_store.sv" \
    "$root/rtl/dispatcher.sv" "$root/tb/unit/dispatcher/tb_dispatcher.sv" > "$dir.build.log" 2>&1 \
    || { cat "$dir.build.log"; exit 1; }
  "$dir/Vtb_dispatcher" > "$dir.run.log" 2>&1 || true
  tail -n 2 "$dir.run.log"
  grep -q "^PASS tb_dispatcher" "$dir.run.log" || { grep FAIL "$dir.run.log" | head; exit 1; }
done

# the descriptor crossing, with either clock the faster and with nearly equal clocks
for ratio in "4.0 5.6" "5.6 4.0" "4.0 4.1"; do
  set -- $ratio
  dir=$out/cross_$(echo "$1_$2" | tr . p)
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    -GCORE_HALF=$1 -GVERIFY_HALF=$2 -Mdir "$dir" --top-module tb_dispatch_cross \
    "$root/rtl/ips_pkg.sv" "$root/rtl/reset_sync.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/dispatch_cross.sv" \
    "$root/tb/unit/dispatcher/tb_dispatch_cross.sv" > "$dir.build.log" 2>&1 || { cat "$dir.build.log"; exit 1; }
  "$dir/Vtb_dispatch_cross" > "$dir.run.log" 2>&1 || true
  grep "^PASS\|^FAIL" "$dir.run.log" | head -n 3
  grep -q "^PASS tb_dispatch_cross" "$dir.run.log" || exit 1
done

# each fault must trip its own check
status=0
for pair in copy:copy once:once parallel:parallel cancel:cancel early:close stuck:close \
            stuck:busy verdict:verdict alert:alert free:thread_free context:context early:counters \
            mark:ack stop:stop; do
  fault=${pair%%:*}
  check=${pair#*:}
  "$out/c8/Vtb_dispatcher" +fault=$fault > "$out/fault_$fault.log" 2>&1 || true
  if grep -q "^FAIL $check:" "$out/fault_$fault.log"; then
    echo "fault $fault caught by $check"
  else
    echo "fault $fault NOT caught by $check"
    status=1
  fi
done
# a slot freed at the guarded verdict hands its stale hits and programs to a new frame
sed 's/if (drained\[verdict_slot\]) begin/if (drained[verdict_slot] || slot_guarded[verdict_slot]) begin/' \
  "$root/rtl/dispatcher.sv" > "$out/dispatcher_release.sv"
if cmp -s "$root/rtl/dispatcher.sv" "$out/dispatcher_release.sv"; then
  echo "fault release NOT planted"
  status=1
else
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
    -GCLUSTERS=8 -GSTORE_WORDS=24576 -Mdir "$out/release" --top-module tb_dispatcher \
    "$root/rtl/ips_pkg.sv" "$root/rtl/dispatch_queue.sv" "$root/rtl/dispatch_store.sv" \
    "$out/dispatcher_release.sv" "$root/tb/unit/dispatcher/tb_dispatcher.sv" > "$out/release.build.log" 2>&1 \
    || { cat "$out/release.build.log"; exit 1; }
  "$out/release/Vtb_dispatcher" > "$out/fault_release.log" 2>&1 || true
  if grep -q "^FAIL reuse:" "$out/fault_release.log"; then
    echo "fault release caught by reuse"
  else
    echo "fault release NOT caught by reuse"
    status=1
  fi
fi
exit $status
