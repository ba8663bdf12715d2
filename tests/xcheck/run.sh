#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:?run name}
shift
out=build/verify/xcheck/$name
mkdir -p "$out"
rm -f "$out/compile.log" "$out/sim.log" "$out/xcheck.vvp"

# SOURCES
# XCHECK_REPLACE=rtl/file.sv=copy.sv runs a damaged copy of one RTL file.
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/beckum_wcb.json"))["files"]))') || exit 1
if [ -n "${XCHECK_REPLACE:-}" ]; then
  original=${XCHECK_REPLACE%%=*}
  case " $files " in
    *" $original "*) files=${files/$original/${XCHECK_REPLACE#*=}} ;;
    *) echo "XCHECK FAIL: $original is not in the file list"; exit 1 ;;
  esac
fi

# COMPILE
start=$(date +%s)
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" $files macros/*.v \
    tb/cells/ICGx1_ASAP7_75t_R.v tests/xcheck/xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  echo "XCHECK FAIL: compile, log in $out/compile.log"
  exit 1
fi

# SIMULATE
timeout 300 vvp -n "$out/xcheck.vvp" "$@" > "$out/sim.log" 2>&1
status=$?
grep "^XCHECK" "$out/sim.log" | head -20
errors=$(grep -cE "^(ERROR|FATAL)" "$out/sim.log")
[ "$errors" -eq 0 ] || echo "$errors assertion errors"
echo "xcheck $name: $(( $(date +%s) - start )) s"

if [ $status -ne 0 ]; then
  echo "XCHECK FAIL: vvp ended with status $status, log in $out/sim.log"
  exit 1
fi
if [ "$errors" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "XCHECK FAIL: log in $out/sim.log"
  exit 1
fi
