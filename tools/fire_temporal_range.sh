#!/bin/sh
# ============================================================
# fire_temporal_range.sh
# Fire check of the temporal range assertions
# ============================================================
#
# Usage (from the repository root): tools/fire_temporal_range.sh [OUT]
# Builds the testbench wrapped by tests/fire/temporal_force.sv with the RTL of the worktree (Verilator with the flags
# of tools/sim.mk, and Poppy in four states) and runs the smoke case twice in each, with the even sum and with the
# first odd sum forced one above its bound. Each run must report its range assertion.
set -eu
OUT=${1:-build/fire/temporal_range}
JOBS=${JOBS:-4}
MODELS="tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv"
rm -rf "$OUT"
mkdir -p "$OUT"
verilator --binary --timing -Wno-fatal -Werror-USERFATAL -j "$JOBS" --top-module temporal_force -Mdir "$OUT/obj" \
  -f rtl/files.f $MODELS tb/saltarello_dnr_tb.sv tests/fire/temporal_force.sv > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; exit 1; }

status=0
for which in even odd; do
  name=$( [ $which = even ] && echo even_sum_range || echo odd_sum_range )
  "$OUT/obj/Vtemporal_force" +test=smoke +period_ns=0.800 +force=$which > "$OUT/$which.log" 2>&1 || true
  if grep -q "Assertion failed in .*$name" "$OUT/$which.log"; then
    echo "verilator $which: $(grep -m1 "Assertion failed in .*$name" "$OUT/$which.log")"
  else
    echo "verilator $which: the assertion $name did not fire"; status=1
  fi
  poppy sim --top temporal_force --seed 1 --threads 1 --build-threads "$JOBS" --cache "$OUT/poppy" -f rtl/files.f \
    $MODELS tb/saltarello_dnr_tb.sv tests/fire/temporal_force.sv +test=smoke +period_ns=0.800 +force=$which \
    > "$OUT/poppy_$which.log" 2>&1 || true
  if grep -A1 '^ERROR: .*dnr_temporal' "$OUT/poppy_$which.log" | grep -q "Scope: .*$name"; then
    echo "poppy $which: $(grep -m1 '^ERROR: .*dnr_temporal' "$OUT/poppy_$which.log")"
  else
    echo "poppy $which: the assertion $name did not fire"; status=1
  fi
done
exit $status
