#!/bin/sh
# usage: run.sh MODEL NAME pass|fail [CONSTANT=value ...]
set -u
model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-../build/model}
mkdir -p "$build" || exit 2

command -v rumur >/dev/null || { echo "$name: rumur not found (apt package rumur)"; exit 2; }
cp "$model" "$build/$name.m" || exit 2
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " "$build/$name.m" || { echo "$name: no constant $key"; exit 2; }
  sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$build/$name.m"
done

rumur --threads 2 --pack-state off --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen" 2>&1 || { cat "$build/$name.gen"; exit 2; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 2

# A run longer than five minutes is a failure, never a pass
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
finding=$(grep -m1 -o 'Assertion failed.*\|invariant ".*" failed\|liveness property ".*" violated\|deadlock' "$build/$name.log")

if [ $status -eq 124 ]; then
  echo "FAIL $name: over 300 s"
  exit 1
fi
if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "PASS $name: $states in $seconds s"
  exit 0
fi
if [ "$expect" = fail ] && [ $status -eq 1 ] && [ -n "$finding" ]; then
  echo "PASS $name: found as expected ($finding) in $seconds s"
  exit 0
fi
echo "FAIL $name: exit $status, expected $expect, ${finding:-no finding} ($build/$name.log)"
exit 1
