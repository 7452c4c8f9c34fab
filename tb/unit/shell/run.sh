#!/bin/sh
# builds the shell testbench, runs it clean and once with every planted
# fault, which must be caught by the named check
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/shell
mkdir -p "$out"

sources="$root/rtl/ips_pkg.sv $root/tb/top/tb_pkg.sv
  $root/tb/models/ecp5_pll.sv $root/tb/models/ecp5_ddr.sv $root/tb/models/usb_host.sv
  $root/rtl/reset_sync.sv $root/rtl/cdc_sync.sv $root/rtl/cdc_pulse.sv $root/rtl/cdc_fifo.sv
  $root/rtl/shell_clock_watch.sv $root/rtl/shell_bus_sync.sv $root/rtl/shell_export_framer.sv
  $root/rtl/clock_reset.sv $root/rtl/stall_watch.sv $root/rtl/host_bridge.sv
  $root/rtl/control_regs.sv $root/tb/unit/shell/tb_shell.sv"

build() {
  verilator --binary -j 2 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
    -GSENSOR=$1 -Mdir "$2" --top-module tb_shell $3
}

for sensor in 0 1; do
  build $sensor "$out/obj$sensor" "$sources" > "$out/build$sensor.log" 2>&1 \
    || { cat "$out/build$sensor.log"; exit 1; }

  "$out/obj$sensor/Vtb_shell" > "$out/run$sensor.log" 2>&1 || true
  tail -n 2 "$out/run$sensor.log"
  grep -q "^PASS tb_shell" "$out/run$sensor.log" || { grep -E "FAIL|error" "$out/run$sensor.log" | head; exit 1; }
done

[ "${1:-}" = "clean" ] && exit 0

status=0
for pair in id:id control:control unmapped:unmapped counter:counter snapshot:snapshot \
            cmderr:command_error priority:priority cut:cut cutshort:cut refuse:refuse table:table beat:beat \
            stall:stall rxloss:rxloss lock:lock; do
  fault=${pair%%:*}
  check=${pair#*:}
  "$out/obj0/Vtb_shell" +fault=$fault > "$out/fault_$fault.log" 2>&1 || true
  if grep -q "^FAIL $check:" "$out/fault_$fault.log"; then
    echo "fault $fault caught by $check"
  else
    echo "fault $fault NOT caught by $check: $(grep -m1 -E 'FAIL|PASS' "$out/fault_$fault.log")"
    status=1
  fi
done

# planted bugs in copies of the RTL
plant() {
  name=$1
  file=$2
  check=$3
  mkdir -p "$out/$name"
  sed "$4" "$root/rtl/$file" > "$out/$name/$file"
  if cmp -s "$root/rtl/$file" "$out/$name/$file"; then
    echo "fault $name NOT planted"
    status=1
    return
  fi
  if ! build 0 "$out/$name/obj" "$(echo "$sources" | sed "s|$root/rtl/$file|$out/$name/$file|")" \
       > "$out/$name.build.log" 2>&1; then
    echo "fault $name does not build"
    status=1
    return
  fi
  "$out/$name/obj/Vtb_shell" > "$out/fault_$name.log" 2>&1 || true
  if grep -q "^FAIL $check:" "$out/fault_$name.log"; then
    echo "fault $name caught by $check"
  else
    echo "fault $name NOT caught by $check: $(grep -m1 -E 'FAIL|PASS' "$out/fault_$name.log")"
    status=1
  fi
}

plant inspect control_regs.sv inspect 's/ && !inspect_enable//'
plant stall_clear clock_reset.sv stall_clear 's/^      if (pll_hold)$/      if (!core_arst_n)/'
plant power_on_clear clock_reset.sv power_on_clear \
  "s/cdc_sync u_clear_sync/cdc_sync #(.RESET_VALUE(1'b1)) u_clear_sync/; s/clear_at_core_q <= 1'b0;/clear_at_core_q <= 1'b1;/"

# The clear edge detector back on core_rst_n is not planted, because the stall hold outlasts the
# clear level, so in zero-delay simulation that version requests no clear at a stall either.
exit $status
