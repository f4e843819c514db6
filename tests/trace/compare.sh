#!/bin/sh
# ============================================================
# compare.sh
# Cycle-for-cycle port traces of the RTL against a reference commit
# ============================================================
#
# Usage (from the repository root): tests/trace/compare.sh [REF [OUT]]
# Builds the testbench, wrapped by tests/trace/port_trace.sv, once with the RTL of commit REF (default v2.0's
# commit e6deda1) and once with the RTL of the worktree, runs the 12 runs of the bench with both and compares the
# traces line by line (ports, and the gated registers as their units pass them on). Exits non-zero on a difference
# or a failed run.
set -eu
REF=${1:-e6deda1}
OUT=${2:-build/trace}
JOBS=${JOBS:-4}
RUNS=${RUNS:-"test=smoke test=workload test=backpressure,seed=1 test=backpressure,seed=2,case=config_switch test=edges test=reset_mid test=reset_idle test=config_switch test=textured test=malformed test=chroma test=clear_error"}
MODELS="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv"

rm -rf "$OUT/ref"
mkdir -p "$OUT/ref/src" "$OUT/new" "$OUT/logs"
git archive "$REF" rtl | tar -x -C "$OUT/ref/src"
sed "s:^rtl/:$OUT/ref/src/rtl/:" "$OUT/ref/src/rtl/files.f" > "$OUT/ref/files.f"

for side in ref new; do
  if [ $side = ref ]; then list="$OUT/ref/files.f"; regfile="$OUT/ref/src/rtl/macros/fakeregfile_128x64.sv"
  else list=rtl/files.f; regfile=rtl/macros/fakeregfile_128x64.sv; fi
  verilator --binary --timing -Wno-fatal -j "$JOBS" --top-module port_trace -Mdir "$OUT/$side/obj" \
    -f "$list" $MODELS "$regfile" tb/saltarello_dnr_tb.sv tests/trace/port_trace.sv > "$OUT/$side/build.log" 2>&1 \
    || { tail -20 "$OUT/$side/build.log"; exit 1; }
done

failed=0
for run in $RUNS; do
  args="+$(echo "$run" | sed 's/,/ +/g')"
  for side in ref new; do
    "$OUT/$side/obj/Vport_trace" $args +period_ns=0.800 +trace="$OUT/$side/$run.txt" > "$OUT/logs/${side}_$run.log" 2>&1 || true
    grep -qx 'BENCH PASS' "$OUT/logs/${side}_$run.log" || { echo "$run: $side run did not pass"; failed=1; }
  done
  if cmp -s "$OUT/ref/$run.txt" "$OUT/new/$run.txt"; then
    echo "$run: $(( $(wc -l < "$OUT/new/$run.txt") / 2 )) cycles, traces equal"
  else
    echo "$run: traces differ, first difference:"; diff "$OUT/ref/$run.txt" "$OUT/new/$run.txt" | head -4; failed=1
  fi
done
exit $failed
