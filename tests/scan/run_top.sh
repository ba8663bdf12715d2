#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

name=${1:?run name}
damage=${2:-}
out=build/verify/scan_top/$name
mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{top_netlist,partition_netlist,compile,sim}.log "$out"/{beckum_wcb,wcb_partition,seq_cells,cells_L,cells_SL}.v
top_database=${TOP_DB:-build/beckum_wcb/5_dpl.odb}
partition_database=${PARTITION_DB:-build/wcb_partition/5_dpl.odb}
top_stitch_log=${TOP_STITCH_LOG:-build/beckum_wcb/logs/4_gpl.log}
partition_stitch_log=${PARTITION_STITCH_LOG:-build/wcb_partition/logs/4_gpl.log}
placements=8

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# INPUTS
start=$(date +%s)
for pair in "$top_database $top_stitch_log" "$partition_database $partition_stitch_log"; do
  read -r database stitch_log <<< "$pair"
  [ -f "$database" ] || fail "no database $database"
  [ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
  [ "$stitch_log" -nt "$database" ] && fail "$database is older than the stitch in $stitch_log"
done
if [ -n "$damage" ]; then
  [ -f "$damage" ] || fail "no damage script $damage"
fi

# NETLISTS
# A damage script, if given, changes the top database in memory before it is
# written out.
env DATABASE="$top_database" NETLIST="$out/beckum_wcb.v" ${damage:+DAMAGE="$damage"} \
  openroad -no_init -threads 1 -exit tests/scan/write_verilator_netlist.tcl > "$out/top_netlist.log" 2>&1 &
top_writer=$!
DATABASE=$partition_database NETLIST=$out/wcb_partition.v \
  openroad -no_init -threads 1 -exit tests/scan/write_verilator_netlist.tcl > "$out/partition_netlist.log" 2>&1
partition_status=$?
wait $top_writer
top_status=$?
[ $top_status -eq 0 ] || { grep -hi "error" "$out/top_netlist.log"; fail "top netlist, log in $out/top_netlist.log"; }
[ $partition_status -eq 0 ] || { grep -hi "error" "$out/partition_netlist.log"; fail "partition netlist, log in $out/partition_netlist.log"; }
[ -s "$out/beckum_wcb.v" ] && [ -s "$out/wcb_partition.v" ] || fail "a netlist is missing in $out"
found=$(grep -c "^ wcb_partition " "$out/beckum_wcb.v")
[ "$found" -eq $placements ] || fail "$found placements of wcb_partition in the top netlist, not $placements"

# FLOW CHAIN LENGTHS
# The top's stitch reports "top scan flops on 8 chains, by chain: T0, T1, ..."
# and the partition's "N scan flops on 8 chains of P0, P1, ...". Chain k of
# the top passes chain k of every placement.
top_report=$(grep -h "FLW-0432" "$top_stitch_log" | tail -n 1)
partition_report=$(grep -h "FLW-0405" "$partition_stitch_log" | tail -n 1)
top_lengths=($(sed -nE 's/.* by chain: ([0-9, ]+)$/\1/p' <<< "$top_report" | tr ',' ' '))
partition_lengths=($(sed -nE 's/.* chains of ([0-9, ]+)$/\1/p' <<< "$partition_report" | tr ',' ' '))
[ ${#top_lengths[@]} -eq 8 ] || fail "no top chain lengths for 8 chains in $top_stitch_log"
[ ${#partition_lengths[@]} -eq 8 ] || fail "no partition chain lengths for 8 chains in $partition_stitch_log"
plusargs=()
for chain in "${!top_lengths[@]}"; do
  plusargs+=("+length$chain=$(( top_lengths[chain] + placements * partition_lengths[chain] ))")
done
echo "scan $name: top ${top_lengths[*]}, partition ${partition_lengths[*]}"

# CELL MODELS
# The kit's ICGx1 model is dropped in favour of the project's own. Verilator
# needs the kit's flop primitives named, and tests/scan/altos_dff.v stands in
# for the edge-triggered one.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v) || fail "no sequential cell models in $cells"
awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} skip && /^endmodule/{skip=0}' "$sequential" |
  sed -E 's/^([[:space:]]*)altos_dff \(/\1altos_dff flop (/' > "$out/seq_cells.v"
grep -q "altos_dff flop (" "$out/seq_cells.v" || fail "no altos_dff primitive to replace in $sequential"
models=$(ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cells/empty.v") || fail "cell models missing in $cells"

# THRESHOLD TWINS
# The kit models RVT cells only. The post-route swaps and the fill of the
# final databases use LVT and SLVT cells, which behave alike, so the RVT
# models are compiled under their names too.
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $models "$out/seq_cells.v" tb/cells/ICGx1_ASAP7_75t_R.v > "$out/cells_$vt.v"
done

# COMPILE
# The partition is verilated once as a hierarchical block; flattened into the
# top, the eight placements took Verilator more than half an hour.
printf '`verilator_config\nhier_block -module "wcb_partition"\n' > "$out/hierarchy.vlt"
if ! verilator --binary --timing --hierarchical -j 2 --top-module scan_top_tb --Mdir "$out/obj" -o scan_top \
    --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+_udp_def_altos_dff_ "$out/hierarchy.vlt" tests/scan/scan_top_tb.sv tests/scan/altos_dff.v \
    "$out/beckum_wcb.v" "$out/wcb_partition.v" $models "$out/seq_cells.v" \
    tb/cells/ICGx1_ASAP7_75t_R.v "$out/cells_L.v" "$out/cells_SL.v" macros/*.v > "$out/compile.log" 2>&1; then
  grep "%Error" "$out/compile.log" | head -20
  fail "compile, log in $out/compile.log"
fi
# Two drivers on a net resolve silently in a two-state simulation.
if grep -q "%Warning-MULTIDRIVEN" "$out/compile.log"; then
  grep -A1 "%Warning-MULTIDRIVEN" "$out/compile.log" | head -20
  fail "nets with more than one driver, log in $out/compile.log"
fi

# SHIFT
timeout 600 "$out/obj/scan_top" +verilator+rand+reset+2 +verilator+seed+23 "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep "^SCAN" "$out/sim.log"
echo "scan $name: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "simulation ended with status $status, log in $out/sim.log"
grep -q "^SCAN PASS" "$out/sim.log" || fail "log in $out/sim.log"
