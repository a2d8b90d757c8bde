#!/usr/bin/env bash
# Equivalence of the FFT stream path against a given commit's RTL, with Yosys's equivalence checker
# Usage: tests/equiv/run.sh OLD_COMMIT [NEW_RTL_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "EQUIVALENCE FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: $0 OLD_COMMIT [NEW_RTL_DIR]"
old_commit=$1
new_dir=${2:-rtl}
out=${EQUIV_OUT:-${BUILD_DIR:-build}/equiv}
rm -rf "$out"
mkdir -p "$out/old"
command -v yosys > /dev/null || fail "yosys not found"

modules="fft_engine peak_detector carry_save_tree product_sum_csa"
for module in $modules; do
  git show "$old_commit:rtl/$module.sv" > "$out/old/$module.sv" 2> /dev/null || fail "rtl/$module.sv not found at $old_commit"
  [ -r "$new_dir/$module.sv" ] || fail "$new_dir/$module.sv not found"
done

# Each side is flattened under its own name. The butterfly and the twiddle table are black boxes whose
# pins become ports of the top, the same on both sides, since nothing in the argument rests on what
# they compute. Asynchronous resets become synchronous and enables become multiplexers, which the
# induction reads. The assertions are left out: they are the bench's.
side() {
  local name=$1 dir=$2
  local files=""
  for module in $modules; do
    files="$files $dir/$module.sv"
  done
  cat << YOSYS
read_slang --top stream_path tests/equiv/stream_path.sv tests/equiv/black_boxes.sv $files
hierarchy -top stream_path
proc
flatten
expose -evert t:fft_butterfly t:twiddle_rom
chformal -remove
async2sync
dffunmap
opt_clean
rename stream_path $name
design -stash $name
YOSYS
}

# Registers are paired by name, and the new side's own registers are left free. The induction unrolls
# 12 cycles, more than the 8 from the engine's stream registers to the detector's last history stage.
{
  side gold "$out/old"
  side gate "$new_dir"
  cat << YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 4
equiv_induct -seq 12
equiv_status -assert
YOSYS
} > "$out/equiv.ys"

start=$(date +%s)
if ! timeout 3600 yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > "$out/yosys.out" 2>&1; then
  grep -E "Found [0-9]+ unproven|ERROR|Unproven" "$out/equiv.log" | tail -n 20
  fail "not proven equal to $old_commit, see $out/equiv.log"
fi
grep -E "Found [0-9]+ \\\$equiv cells" "$out/equiv.log" | tail -n 1
echo "runtime $(( $(date +%s) - start )) s"
echo "EQUIVALENCE PASS: stream path equal to $old_commit"
