#!/bin/sh
set -u

model=$1
build=$2
switch=${3:-}
expected=${4:-}
limit_seconds=300

fail() {
  echo "FAIL $name: $*"
  exit 1
}

name=${model##*/}
name=${name%.m}
if [ -n "$switch" ]; then
  name="$name.$switch"
fi

command -v rumur > /dev/null || fail "rumur is not installed (apt package rumur)"
command -v "${CC:-cc}" > /dev/null || fail "no C compiler"
mkdir -p "$build" || fail "cannot create $build"

# SOURCE
# A switch run turns one rule of the specification off and must fail.
source="$build/$name.m"
if [ -n "$switch" ]; then
  sed "s/^\(  $switch *: *\)true;/\1false;/" "$model" > "$source" || fail "cannot write $source"
  grep -q "^  $switch *: *false;" "$source" || fail "switch $switch not found in $model"
  threads=1
else
  cp "$model" "$source" || fail "cannot copy $model"
  threads=2
fi

# VERIFIER
rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur rejected the model, see $build/$name.rumur.log"
"${CC:-cc}" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 \
  || fail "verifier did not compile, see $build/$name.cc.log"

# RUN
start=$(date +%s)
timeout "$limit_seconds" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ "$status" -eq 124 ] && fail "ran past $limit_seconds s"
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $build/$name.log (exit status $status)"

if [ -z "$switch" ]; then
  [ "$status" -eq 0 ] || fail "error found, see $build/$name.log"
  grep -q "No error found" "$build/$name.log" || fail "no result line in $build/$name.log"
  echo "PASS $name: $states states, $seconds s, no error"
else
  [ "$status" -ne 0 ] || fail "no error found with $switch off"
  grep -q "$expected" "$build/$name.log" \
    || fail "with $switch off the first error is not \"$expected\", see $build/$name.log"
  echo "PASS $name: $switch off fails with \"$expected\" after $states states"
fi
