#!/bin/sh
# ============================================================
# fire_inverse_depth.sh
# Fire check of the inverse engine's depth checks
# ============================================================
#
# Usage (from the repository root): tools/fire_inverse_depth.sh [OUT]
# Copies the RTL into OUT (default build/fire/inverse_depth) twice with a wrong depth and shows that each check
# fires:
#   elaboration  dnr_pkg::INVERSE_DEPTH = 3, the engine unchanged: the bench build (Verilator) and a Poppy run stop
#                on the engine's g_depth check
#   property     dnr_pkg::INVERSE_DEPTH = 3 and the engine's DEPTH = 3 (a wrong count in both places): the build
#                passes, and the smoke run fails on the engine's depth assertion
set -eu
OUT=${1:-build/fire/inverse_depth}
JOBS=${JOBS:-4}
rm -rf "$OUT"

# $1 case name, $2 sed edit of the package, $3 sed edit of the engine
copy() {
  mkdir -p "$OUT/$1"
  cp -r rtl "$OUT/$1/rtl"
  sed -i "$2" "$OUT/$1/rtl/dnr_pkg.sv"
  sed -i "$3" "$OUT/$1/rtl/dnr_dct8_inverse.sv"
  sed "s:^rtl/:$OUT/$1/rtl/:" rtl/files.f > "$OUT/$1/files.f"
}

# the bench build of tools/sim.mk on the copy, which stops on a failed elaboration check
build() {
  make -s -f tools/sim.mk bench-build BENCH_DIR="$OUT/$1/bench" BENCH_JOBS="$JOBS" RTL_LIST="-f $OUT/$1/files.f" \
    RTL_SOURCES="$OUT/$1/files.f" > "$OUT/$1/make.log" 2>&1
}

PKG='s/INVERSE_DEPTH         = 2;/INVERSE_DEPTH         = 3;/'
copy elaboration "$PKG" ''
copy property "$PKG" 's/localparam int DEPTH = 2;/localparam int DEPTH = 3;/'
grep -q 'INVERSE_DEPTH         = 3;' "$OUT/elaboration/rtl/dnr_pkg.sv"
grep -q 'localparam int DEPTH = 3;' "$OUT/property/rtl/dnr_dct8_inverse.sv"

status=0
if build elaboration; then
  echo "elaboration: the build passed, the check did not fire"; status=1
else
  echo "elaboration: the build stopped:"; grep -m1 'INVERSE_DEPTH is' "$OUT/elaboration/bench/build.log" || status=1
fi

poppy sim --top saltarello_dnr_tb --seed 1 --threads 1 --build-threads "$JOBS" --cache "$OUT/elaboration/poppy" \
  -f "$OUT/elaboration/files.f" tb/models/*.sv rtl/macros/fakeregfile_128x64.sv tb/saltarello_dnr_tb.sv +test=smoke \
  +period_ns=0.800 > "$OUT/elaboration/poppy.log" 2>&1 && { echo "elaboration: the Poppy run passed"; status=1; }
grep -q 'error: $fatal: dnr_pkg::INVERSE_DEPTH is' "$OUT/elaboration/poppy.log" \
  && echo "elaboration: Poppy stopped: $(grep -m1 'error: $fatal' "$OUT/elaboration/poppy.log")" \
  || { echo "elaboration: Poppy did not stop on the check"; status=1; }

if build property; then
  "$OUT/property/bench/obj/Vsaltarello_dnr_tb" +test=smoke +period_ns=0.800 > "$OUT/property/smoke.log" 2>&1 || true
  if grep -q 'inverse engine: ' "$OUT/property/smoke.log"; then
    echo "property: the smoke run failed:"; grep -m1 'inverse engine: ' "$OUT/property/smoke.log"
  else
    echo "property: the assertion did not fire"; status=1
  fi
else
  echo "property: the build failed"; tail -5 "$OUT/property/make.log"; status=1
fi
exit $status
