#!/bin/sh
# Listed bench misses

set -u
usage() {
  echo "usage: $0 build | $0 run CASE ROW" >&2
  exit 2
}
[ $# -ge 1 ] || usage
build=build/bench-misses
binary=$build/obj/bench

fail() {
  echo "bench-misses: FAIL, $1"
  exit 2
}

command -v python3 > /dev/null || fail "python3 not found on PATH"
[ -f design.json ] || fail "design.json not found, run from the repository root"

# read one setting of the bench from design.json
setting() {
  python3 -c "import json; design = json.load(open('design.json')); print($1)" 2> /dev/null
}

case $1 in
build)
  [ $# -eq 1 ] || usage
  command -v verilator > /dev/null || fail "verilator not found on PATH"
  start=$(date +%s)
  mkdir -p "$build"

  # take the RTL and the bench files from design.json
  files=$(setting "' '.join(design['files'] + design['bench']['files'])") || fail "design.json has no file lists"
  top=$(setting "design['bench']['top']") || fail "design.json names no bench top"
  timescale=$(setting "design['bench']['timescale']") || fail "design.json gives no bench timescale"
  for file in $files; do
    [ -f "$file" ] || fail "$file is listed in design.json but missing"
  done
  models=$(ls models/*.sv | tr '\n' ' ')
  echo "bench-misses: $(verilator --version), $(echo $files | wc -w) files from design.json and $(echo $models | wc -w) models"

  # Compile the generated C++ at -O0. At -O1 the one unit that holds the testbench took about nine minutes on one
  # thread, and the runs stay within seconds without optimization. Verilator skips the steps whose inputs have not
  # changed, so a second build takes seconds.
  echo "bench-misses: building $top at one thread into $build"
  verilator --binary --timing --timescale "$timescale" -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir "$build/obj" --top-module "$top" -o bench \
    $models $files > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    fail "the bench does not build, see $build/build.log"
  }
  [ -x "$binary" ] || fail "the build left no $binary"
  echo "bench-misses: built in $(( $(date +%s) - start )) s"
  exit 0
  ;;
run)
  [ $# -eq 3 ] || usage
  ;;
*)
  usage
  ;;
esac

name=$2
row=$3
log=$build/$name.log
[ -x "$binary" ] || fail "$binary is not built"
command -v timeout > /dev/null || fail "timeout not found on PATH"
period=$(setting "design['clocks'][0]['period_ns']") || fail "design.json gives no clock period"
seconds=$(setting "design['bench']['seconds']") || fail "design.json gives no run time bound"

# run the case with the bench's seed
echo "bench-misses $name: running +test=$name, at most $seconds s"
start=$(date +%s)
{
  timeout "$seconds" "$binary" +verilator+seed+1 +test="$name" +period_ns="$period" 2>&1
  echo $? > "$build/$name.status"
} | tee "$log"
status=$(cat "$build/$name.status")
seconds_taken=$(( $(date +%s) - start ))

# judge the run
[ "$status" -ne 124 ] || fail "$name ran past $seconds s, see $log"
[ "$status" -eq 0 ] || fail "$name stopped with status $status, see $log"
if grep -q '^BENCH FAIL cycle [0-9]*: unknown test' "$log"; then
  fail "the bench has no case $name"
fi
if grep -q '^BENCH FAIL' "$log"; then
  grep '^BENCH FAIL' "$log" | head -1
  echo "bench-misses $name: MISS (listed, review row $row), $seconds_taken s"
  exit 0
fi
if grep -q '^BENCH PASS' "$log"; then
  echo "bench-misses $name: FAIL, passes, listing out of date (review row $row)"
  echo "bench-misses $name: take it off the listed misses and into the bench lists of design.json and designs/rcc_slice.json"
  exit 1
fi
fail "$name printed neither BENCH PASS nor BENCH FAIL, see $log"
