#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:?run name}
out=build/verify/scan/$name
mkdir -p "$out"
rm -f "$out/netlist.log" "$out/compile.log" "$out/sim.log" "$out/scan.vvp" "$out"/{seq_cells,cells_L,cells_SL}.v
database=${PARTITION_DB:-build/wcb_partition/5_dpl.odb}
stitch_log=${STITCH_LOG:-build/wcb_partition/logs/4_gpl.log}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# NETLIST
# A netlist given after the run name is simulated as it is. Otherwise the
# partition database (placed, or final in make signoff) is written out.
start=$(date +%s)
netlist=${2:-$out/wcb_partition.v}
if [ $# -lt 2 ]; then
  rm -f "$netlist"
  [ -f "$database" ] || fail "no partition database $database"
  [ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
  [ "$stitch_log" -nt "$database" ] && fail "$database is older than the stitch in $stitch_log"
  PARTITION_DB=$database NETLIST=$netlist openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl \
    > "$out/netlist.log" 2>&1 || fail "write_verilog, log in $out/netlist.log"
fi
[ -s "$netlist" ] || fail "netlist $netlist is missing"

# FLOW CHAIN LENGTHS
# The stitch reports "N scan flops on 8 chains of L0, L1, ...".
report=$(grep -h "FLW-0405" "$stitch_log" 2>/dev/null | tail -n 1)
lengths=($(sed -nE 's/.* chains of ([0-9, ]+)$/\1/p' <<< "$report" | tr ',' ' '))
[ ${#lengths[@]} -eq 8 ] || fail "no chain lengths for 8 chains in $stitch_log"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done

# CELL MODELS
# The kit's ICGx1 model is dropped in favour of the project's own.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v) || fail "no sequential cell models in $cells"
awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' "$sequential" > "$out/seq_cells.v"
models=$(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells/empty.v") || fail "cell models missing in $cells"

# THRESHOLD TWINS
# The kit models RVT cells only. The post-route swaps and the fill of a
# final database use LVT and SLVT cells, which behave alike, so the RVT
# models are compiled under their names too.
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $models "$out/seq_cells.v" tb/cells/ICGx1_ASAP7_75t_R.v > "$out/cells_$vt.v"
done

# COMPILE AND SHIFT
if ! iverilog -g2012 -s scan_tb -o "$out/scan.vvp" tests/scan/scan_tb.sv "$netlist" $models "$out/seq_cells.v" \
    tb/cells/ICGx1_ASAP7_75t_R.v "$out/cells_L.v" "$out/cells_SL.v" macros/*.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "compile, log in $out/compile.log"
fi
timeout 900 vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep "^SCAN" "$out/sim.log"
echo "scan $name: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp ended with status $status, log in $out/sim.log"
grep -q "^SCAN PASS" "$out/sim.log" || fail "log in $out/sim.log"
