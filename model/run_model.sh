#!/bin/sh
# Run one Murphi model

set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 NAME SOURCE pass|ERROR-TEXT [sed options]" >&2
  exit 2
fi
name=$1
source=$2
expect=$3
shift 3

build=build/model
mkdir -p "$build"

# apply the configuration
if [ $# -eq 0 ]; then
  cp "$source" "$build/$name.m"
else
  sed "$@" "$source" > "$build/$name.m"
fi

# generate and compile the verifier
echo "model $name: generating verifier"
rumur --threads 4 --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m" || exit 1
echo "model $name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# run with the five-minute limit
echo "model $name: checking"
start=$(date +%s)
timeout 300 "./$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "model $name: FAIL, no result within 300 s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: PASS, $states in $seconds s"
    exit 0
  fi
  grep -A2 'error trace for' "$build/$name.log" | tail -1
  echo "model $name: FAIL, see $build/$name.log"
  exit 1
fi

# a variant must fail with its own counterexample
if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
  echo "model $name: counterexample found as expected ($expect), trace in $build/$name.log"
  exit 0
fi
echo "model $name: FAIL, expected counterexample \"$expect\" not found"
exit 1
