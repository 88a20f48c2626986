#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

VARIANT=${VARIANT:-base}
NETLIST=${NETLIST:-build/$VARIANT/6_final.v}
CHAINS=${CHAINS:-build/$VARIANT/reports/scan_chains.txt}
WORK=${WORK:-build/$VARIANT/sim/scan}
SIM=${SIM:-verilator}
SEED=${SEED:-1}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=$FLOW_HOME/platforms/asap7
TESTS=tests/scan

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# INPUTS
for file in "$NETLIST" "$CHAINS" "$TESTS/scan_shift_tb.sv" "$TESTS/icg_cells.v" \
            "$PLATFORM/verilog/fakeram_256x64.v" "$PLATFORM/verilog/fakeram_256x128.v"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$WORK"
echo "scan shift: netlist $NETLIST, chains $CHAINS, simulator $SIM"

# CHAIN TABLE
# One line per chain for the testbench: index, domain (0 clk_core, 1 clk_fabric), length and
# 1 for an inverted scan_out.
awk 'NR == 1 { if ($1 != "chain" || $4 != "scan_out_polarity") exit 1; next }
     NF == 0 { next }
     $2 !~ /^clk_(core|fabric)$/ || $4 !~ /^(true|inverted)$/ || $3 !~ /^[0-9]+$/ { exit 1 }
     { print $1, ($2 == "clk_fabric"), $3, ($4 == "inverted") }' "$CHAINS" > "$WORK/chains.txt" \
  || fail "cannot read $CHAINS"
[ "$(wc -l < "$WORK/chains.txt")" -eq 16 ] || fail "$CHAINS does not list 16 chains"
awk '($1 < 15 && $2 != 0) || ($1 == 15 && $2 != 1) { exit 1 }' "$WORK/chains.txt" \
  || fail "$CHAINS puts a chain on the wrong clock"

# CELL MODELS
# Functional models come from the typical Liberty files of all three Vt flavours. The clock
# gates are left out by read_liberty and have their own model, and the physical-only cells get
# empty modules from the LEF.
liberty_reads=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    for lib in "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
      liberty_reads+="read_liberty -ignore_miss_func $lib; "
    done
  done
done
yosys -q -p "${liberty_reads} write_verilog -noattr $WORK/cells.v" > "$WORK/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty files (see $WORK/cells.log)"

grep -h '^MACRO' "$PLATFORM"/lef/asap7sc7p5t_28_*_1x_*.lef \
  | awk '$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 " ();\nendmodule" }' > "$WORK/physical.v"

# Taps, fillers and decaps are dropped from a copy of the netlist, since the final netlist may
# hold many of them and they only slow the build.
grep -Ev '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$' "$NETLIST" > "$WORK/netlist.v" || true

# The kit's SRAM models hold specify paths that Icarus does not parse, so copies without them
# are used by both simulators. Each copy also reports a chip enable that is not held low.
for size in 256x64 256x128; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/^endmodule/always @(posedge clk) if (ce_in !== 1'"'"'b0) $display("sram enabled in shift: %m ce_in %b", ce_in);\nendmodule/' \
      "$PLATFORM/verilog/fakeram_$size.v" > "$WORK/fakeram_$size.v"
done

SOURCES=("$TESTS/scan_shift_tb.sv" "$TESTS/icg_cells.v" "$WORK/cells.v" "$WORK/physical.v"
         "$WORK/fakeram_256x64.v" "$WORK/fakeram_256x128.v" "$WORK/netlist.v")

# BUILD
# The build is kept while its sources are unchanged, because it takes most of the run time.
# The chain table is read at run time, so it is not part of the key.
key=$( { echo "$SIM"; sha256sum "${SOURCES[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ "$(cat "$WORK/$SIM.key" 2>/dev/null)" != "$key" ]; then
  rm -f "$WORK/$SIM.key"
  start=$SECONDS
  case $SIM in
    verilator)
      # Verilator has two states. Every flop, latch and SRAM output starts from its own random
      # value instead of X, so a scan_out that still depends on one mismatches about every
      # other bit. The C++ is built without optimization, which halves the build time.
      rm -rf "$WORK/verilator"
      verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module scan_shift_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$WORK/verilator" -o scan_shift_sim "${SOURCES[@]}" > "$WORK/build.log" 2>&1 \
        || fail "Verilator build failed (see $WORK/build.log)"
      ;;
    icarus)
      iverilog -g2012 -s scan_shift_tb -o "$WORK/scan_shift.vvp" "${SOURCES[@]}" \
        > "$WORK/build.log" 2>&1 || fail "Icarus compile failed (see $WORK/build.log)"
      ;;
    *)
      fail "SIM must be verilator or icarus"
      ;;
  esac
  echo "$key" > "$WORK/$SIM.key"
  echo "scan shift: built in $((SECONDS - start)) s"
fi

# SHIFT
start=$SECONDS
status=0
case $SIM in
  verilator)
    "$WORK/verilator/scan_shift_sim" +chains="$WORK/chains.txt" \
      +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$WORK/shift.log" 2>&1 || status=$?
    ;;
  icarus)
    vvp -n "$WORK/scan_shift.vvp" +chains="$WORK/chains.txt" > "$WORK/shift.log" 2>&1 || status=$?
    ;;
esac
grep '^chain' "$WORK/shift.log" || true
echo "scan shift: simulated in $((SECONDS - start)) s"

enables=$(grep -c '^sram enabled in shift' "$WORK/shift.log" || true)
if [ "$enables" -eq 0 ]; then
  echo "scan shift: every SRAM chip enable held low"
else
  grep -m 5 '^sram enabled in shift' "$WORK/shift.log"
fi

verdict=$(grep '^scan shift: \(PASS\|FAIL\)' "$WORK/shift.log" || true)
[ -n "$verdict" ] || fail "simulation ended early (exit $status, see $WORK/shift.log)"
[ "$enables" -eq 0 ] || fail "$enables SRAM clock edges with the chip enable not held low"
[ "$status" -eq 0 ] || [[ $verdict != "scan shift: PASS"* ]] || fail "simulation exited with $status after its verdict"
echo "$verdict"
[[ $verdict == "scan shift: PASS"* ]]
