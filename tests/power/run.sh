#!/usr/bin/env bash
# Workload activity of a synthesized netlist, as SAIF for scripts/power_report.tcl
# Usage: tests/power/run.sh NETLIST OUTPUT_DIR
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST OUTPUT_DIR"
  echo "POWER ACTIVITY FAIL"
  exit 1
fi
netlist=$(realpath -m "$1")
out=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
  echo "$1"
  echo "POWER ACTIVITY FAIL"
  exit 1
}

# Tools and inputs
for tool in yosys verilator python3 awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in "$netlist" "$liberty" $sram_models design.json tests/scan/clock_gate_cells.v tests/power/activity_top.sv; do
  [ -r "$file" ] || fail "missing input: $file"
done

# Workload run
# The run and the clock period come from design.json, as sign-off's power check takes them:
# the run named after the workload, with the first clock's period added last.
read -r bench plusargs < <(python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
runs = [run for run in bench["plusargs"] if "workload" in run]
period = design["clocks"][0]["period_ns"]
if len(bench["files"]) == 1 and len(runs) == 1 and period:
    print(bench["files"][0], runs[0], "+period_ns=%s" % period)
') || fail "design.json names no single workload run"
[ -n "${bench:-}" ] && [ -r "$bench" ] || fail "design.json names no single workload run and bench file"

# Cell models
# Flops and logic come from the Liberty functions through Yosys, the clock gates from the scan
# test's models and the SRAMs from the PDK. Only cell outputs are traced: an input pin shows the
# value of the net that drives it, and OpenSTA takes a load's activity from its driver. Yosys
# names cells _N_, so tracing needs --trace-underscore.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "Yosys could not read $liberty, see $out/cells.log"
awk '
  /^module / {
    print
    print "/*verilator tracing_off*/"
    next
  }
  /^  output / {
    print "/*verilator tracing_on*/"
    print
    if ((getline line) <= 0 || line !~ /^  wire /) {
      exit 1
    }
    print line
    print "/*verilator tracing_off*/"
    next
  }
  /^endmodule/ {
    print
    print "/*verilator tracing_on*/"
    next
  }
  { print }
' "$out/cells.v" > "$out/cells_traced.v" || fail "unexpected port declarations in $out/cells.v"

# Build
# The model is compiled with -O2: with Verilator's default -Os the trace ran five times slower
# on this netlist. More threads made it slower too, so it runs on one.
start=$(date +%s)
rm -rf "$out/build"
verilator --binary --timing --trace-saif --trace-underscore -j 4 -MAKEFLAGS OPT_FAST=-O2 -CFLAGS -DNDEBUG \
  -Wno-fatal -Wno-lint -Wno-style --top-module activity_top --Mdir "$out/build" -o activity \
  "$bench" tests/power/activity_top.sv "$out/cells_traced.v" tests/scan/clock_gate_cells.v $sram_models "$netlist" \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
built=$(date +%s)

# Run
# Verilator counts the testbench's own clk_core variable only in the time steps where other
# testbench code runs (86,993 toggles in a run of 5.57 million), so the clk_core port's figure
# in the file is wrong. The design's clock nets behind the port are counted right, and OpenSTA
# takes the clock ports from the SDC anyway.
rm -f "$out/activity.saif"
timeout 3600 "$out/build/activity" $plusargs +saif="$out/activity.saif" > "$out/simulation.log" 2>&1
status=$?
finished=$(date +%s)
echo "runtime: build $((built - start)) s, simulation $((finished - built)) s"
[ $status -eq 0 ] || { tail -n 20 "$out/simulation.log"; fail "simulation ended with status $status, see $out/simulation.log"; }

# Verdict
# The bench passes with BENCH PASS as its last line of its own, before Verilator's summary.
grep -E "^FIGURE " "$out/simulation.log"
last=$(grep -v -E "^- " "$out/simulation.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$out/simulation.log"; then
  tail -n 20 "$out/simulation.log"
  fail "the workload run did not pass, see $out/simulation.log"
fi
grep -q -E "^\(DURATION [1-9][0-9]*\)" "$out/activity.saif" 2> /dev/null || fail "no activity in $out/activity.saif"
instances=$(grep -c "(INSTANCE " "$out/activity.saif")
echo "activity: $out/activity.saif, $instances instances, run $plusargs"
echo "POWER ACTIVITY PASS"
