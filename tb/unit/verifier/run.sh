#!/bin/sh
# builds the cluster testbench, runs every case clean and then once per
# planted fault, each of which must be caught
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/verify/tb_verifier
mkdir -p "$out"
status=0

python3 "$root/tb/unit/verifier/cases.py" "$out/cases.txt" 300 || exit 1
verilator --binary --timing -Wno-fatal -O2 -j 2 -Mdir "$out/obj" --top-module verifier_tb \
  "$root/rtl/ips_pkg.sv" "$root/rtl/verifier_cluster.sv" "$root/tb/unit/verifier/verifier_tb.sv" \
  > "$out/build.log" 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }

"$out/obj/Vverifier_tb" +cases="$out/cases.txt" | tee "$out/clean.log" | grep -v "^- "
grep -q "^1 passed, 0 failed" "$out/clean.log" || status=1

for fault in 1 2 4 5 6 7 8 9; do
  "$out/obj/Vverifier_tb" +cases="$out/cases.txt" +fault=$fault > "$out/fault$fault.log" 2>&1
  if grep -q "^0 passed, 1 failed" "$out/fault$fault.log"; then
    echo "fault $fault caught: $(grep -m1 '^FAIL' "$out/fault$fault.log")"
  else
    echo "fault $fault NOT caught"
    status=1
  fi
done

# planted bugs in copies of the cluster, each must fail the clean run
mutate() {
  name=$1
  expression=$2
  sed "$expression" "$root/rtl/verifier_cluster.sv" > "$out/$name.sv"
  if cmp -s "$root/rtl/verifier_cluster.sv" "$out/$name.sv"; then
    echo "mutant $name did not change the source"
    status=1
    return
  fi
  verilator --binary --timing -Wno-fatal -O2 -j 2 -Mdir "$out/$name" --top-module verifier_tb \
    "$root/rtl/ips_pkg.sv" "$out/$name.sv" "$root/tb/unit/verifier/verifier_tb.sv" > "$out/$name.build.log" 2>&1 \
    || { echo "mutant $name does not build"; status=1; return; }
  "$out/$name/Vverifier_tb" +cases="$out/cases.txt" > "$out/$name.log" 2>&1
  if grep -q "^0 passed, 1 failed" "$out/$name.log"; then
    echo "mutant $name caught: $(grep -m1 '^FAIL' "$out/$name.log")"
  else
    echo "mutant $name NOT caught"
    status=1
  fi
}

mutate cancel_early 's/(killed\[t\] ? !reading\[t\] \&\& /(killed[t] ? /; s/state\[t\] == S_READY \&\& !reading\[t\] \&\& /state[t] == S_READY \&\& /'
mutate copy_wait 's/(state\[t\] == S_DONE || (state\[t\] == S_LOAD \&\& named\[t\]))/state[t] == S_DONE/'
mutate confirm_cost "s/chunks  = 4'(w.length\[5:4\]) + 4'd1;/chunks  = 4'd1;/"
mutate case_exact 's/folded\[8\*k+5\] = line\[8\*k+5\] | (on \&\& line\[128+k\]);/folded[8*k+5] = line[8*k+5];/'
mutate no_discard 's/assign abandon        = drop || discard;/assign abandon        = drop;/'
mutate one_line "s/assign abandon_two    = drop ? req_two : head.two;/assign abandon_two    = 1'b0;/"
mutate no_once "s/assign once_fast    = ins\\[29\\] \\&\\& fr.once;/assign once_fast    = 1'b0;/"
mutate always_once "s/assign once_fast    = ins\\[29\\] \\&\\& fr.once;/assign once_fast    = ins[29];/"
mutate window_end "s/assign window_short = after_window \\&\\& /assign window_short = 1'b0 \\&\\& /"
mutate switch_window "s/after_window <= run \\&\\& !take \\&\\& phase == P_WIN2;/after_window <= phase == P_WIN2;/"
mutate pop_any_depth "s/if (w.depth == 3'd1 \\&\\& top.match >= top.last_start)/if (top.match >= top.last_start)/"

if [ $status -eq 0 ]; then echo "verifier_cluster: 1 passed, 0 failed"; else echo "verifier_cluster: 0 passed, 1 failed"; fi
exit $status
