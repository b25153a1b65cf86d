#!/usr/bin/env bash
# ============================================================================
# selftest.sh  The metal spacing check on drawn bad and good layouts
# ============================================================================
# Draws two small layouts (tests/space/draw.py) and runs the check on each:
# the bad one must fail with exactly its drawn gaps: M1 line ends 14 nm
# apart (one marker), M3 short edges side by side 16 nm apart and an M3
# notch of 12 nm (two), M5 corners 17 nm apart (two markers, one for each
# pair of edges at the corner), M2 boxes of two placed copies of a cell 14 nm
# apart (one) and an M1 gap of 14 nm inside a cell placed twice (two, one a
# copy). The good one, with the same shapes at exactly each layer's limit,
# must pass, and a missing layout and one without M1 to M3 shapes must fail.
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/own_checks/space_selftest
rm -rf "$build"
mkdir -p "$build"

if ! python3 tests/space/draw.py "$build"; then
  echo "SPACE SELFTEST FAIL: the test layouts could not be drawn"
  exit 1
fi

status=0
expect() {
  local what="$1" want_rc="$2" pattern="$3"
  shift 3
  BUILD_DIR=$build/$what SPACE_LEVELS="$*" bash tests/space/run.sh > "$build/$what.out" 2>&1
  local rc=$?
  if [ $rc != "$want_rc" ] || ! grep -Eq "$pattern" "$build/$what.out"; then
    cat "$build/$what.out"
    echo "SPACE SELFTEST FAIL: $what (exit $rc, wanted $want_rc and /$pattern/)"
    status=1
  else
    echo "$what: exit $rc, $(grep -E "$pattern" "$build/$what.out" | head -1)"
  fi
}

expect bad 1 '^SPACE bad FAIL 8 markers' "$build/bad.gds"
for want in 'M1.S.1 3' 'M2.S.1 1' 'M3.S.1 2' 'M5.S.1 2'; do
  if ! grep -q "^bad $want " "$build/bad/bad.txt"; then
    echo "SPACE SELFTEST FAIL: bad layout, wanted $want markers"
    status=1
  fi
done
expect good 0 '^SPACE good PASS 0 markers' "$build/good.gds"
expect missing 1 '^SPACE FAIL: no layout' "$build/none.gds"
expect empty 1 '^SPACE FAIL: KLayout stopped' "$build/empty.gds"

if [ $status = 0 ]; then echo "SPACE SELFTEST PASS"; else echo "SPACE SELFTEST FAIL"; fi
exit $status
