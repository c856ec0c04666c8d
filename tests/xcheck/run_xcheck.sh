#!/bin/sh
# Four-state reset check

set -u
if [ $# -lt 2 ] || { [ "$2" != pass ] && [ "$2" != fail ]; }; then
  echo "usage: $0 NAME pass|fail [PATCH]" >&2
  exit 2
fi
name=$1
expect=$2
patch_file=${3:-}
start=$(date +%s)

build=build/xcheck/$name
rm -rf "$build"
mkdir -p "$build"
log=$build/xcheck.log

fail() {
  echo "xcheck $name: FAIL, $1"
  exit 2
}

# check the simulator
command -v iverilog > /dev/null || fail "iverilog not found on PATH"
command -v vvp > /dev/null || fail "vvp not found on PATH"
echo "xcheck $name: $(iverilog -V 2>&1 | head -1)"

# copy and patch the RTL for a bad case
rtl=rtl
if [ -n "$patch_file" ]; then
  echo "xcheck $name: applying $patch_file to a copy of rtl/"
  mkdir -p "$build/src"
  cp -r rtl "$build/src/rtl"
  patch -s -p1 -d "$build/src" < "$patch_file" || fail "patch $patch_file does not apply"
  rtl=$build/src/rtl
fi

# list the package first
sources="$rtl/rcc_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rcc_pkg\.sv$' | tr '\n' ' ')"
bench=tests/xcheck/rcc_xcheck_tb.sv
models=$(ls models/*.sv | tr '\n' ' ')

# compile the RTL as written
echo "xcheck $name: compiling the RTL with iverilog -g2012"
if iverilog -g2012 -o "$build/xcheck.vvp" -s rcc_xcheck_tb $bench $sources $models > "$build/iverilog_rtl.log" 2>&1; then
  form="RTL"
else
  errors=$(grep -c -i 'error' "$build/iverilog_rtl.log")
  echo "xcheck $name: Icarus cannot compile the RTL ($errors error lines, first ones below), converting with yosys"
  grep -i 'error' "$build/iverilog_rtl.log" | head -3

  # Keep the macros as blackboxes so that the behavioral models in models/ are simulated unchanged. Their port lists
  # are cut from the models themselves.
  for model in $models; do
    echo '(* blackbox *)'
    sed -n '/^module/,/^);/p' "$model"
    echo 'endmodule'
  done > "$build/macro_stubs.sv"

  # Convert to plain Verilog. proc turns every process into flops and muxes, which Icarus simulates with the same
  # four-state values, but an if on an unknown condition, which takes the else branch in the RTL, becomes a mux
  # that is unknown wherever its inputs differ. The converted form is therefore more pessimistic than the RTL and
  # closer to gates. A case statement stays a casez function ($pmux) that falls to its default on an unknown
  # select, as in the RTL. Memories stay arrays, and an unknown write enable or address writes nothing, as in the
  # RTL. $bwmux is split into per-bit muxes because write_verilog cannot write it. The hierarchy is kept because
  # Icarus needs minutes to generate code for the flat netlist.
  cat > "$build/convert.ys" << EOF
read_slang -j 2 --best-effort-hierarchy --top rcc $build/macro_stubs.sv $sources
hierarchy -top rcc
proc
opt_clean
simplemap t:\$bwmux
write_verilog -noattr $build/rcc_converted.v
EOF
  echo "xcheck $name: converting with yosys (read_slang, proc, opt_clean)"
  yosys -q -l "$build/yosys.log" "$build/convert.ys" > /dev/null 2>&1 || {
    grep -m 5 'error' "$build/yosys.log"
    fail "yosys conversion failed, see $build/yosys.log"
  }

  # compile the converted netlist
  echo "xcheck $name: compiling the converted netlist with iverilog -g2012"
  iverilog -g2012 -o "$build/xcheck.vvp" -s rcc_xcheck_tb $bench "$build/rcc_converted.v" $models \
    > "$build/iverilog_converted.log" 2>&1 || {
    head -5 "$build/iverilog_converted.log"
    fail "the converted netlist does not compile, see $build/iverilog_converted.log"
  }
  form="converted netlist"
fi

# simulate
echo "xcheck $name: simulating the $form with vvp"
{
  vvp -n "$build/xcheck.vvp" 2>&1
  echo $? > "$build/vvp.status"
} | tee "$log"
status=$(cat "$build/vvp.status")
seconds=$(( $(date +%s) - start ))

# judge the good design
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q '^xcheck: PASS' "$log"; then
    echo "xcheck $name: PASS, simulated the $form, $seconds s"
    exit 0
  fi
  echo "xcheck $name: FAIL, simulated the $form, $seconds s, see $log"
  exit 1
fi

# A bad case passes only when the bench itself reports an unknown or missing ready.
if [ $status -ne 0 ] && grep -q '^xcheck: FAIL' "$log" && grep -q '^xcheck: ERROR' "$log"; then
  echo "xcheck $name: PASS, the check failed on the bad input as expected, simulated the $form, $seconds s"
  exit 0
fi
echo "xcheck $name: FAIL, the check did not fail on the bad input, simulated the $form, $seconds s, see $log"
exit 1
