#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

VARIANT=${VARIANT:-base}
SOURCE=${SOURCE:-netlist}
NETLIST=${NETLIST:-build/$VARIANT/1_synth.v}
WORK=${WORK:-build/$VARIANT/sim/four_state}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=$FLOW_HOME/platforms/asap7
TESTBENCH=tests/four_state/four_state_tb.sv
CLOCK_GATES=tests/scan/icg_cells.v

fail() {
  echo "four state: FAIL, $*"
  exit 1
}

# INPUTS
if [ "$SOURCE" = rtl ]; then
  RTL_FILES=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
  read -r -a design <<< "$RTL_FILES"
elif [ "$SOURCE" = netlist ]; then
  design=("$NETLIST")
else
  fail "SOURCE must be rtl or netlist"
fi
[ "${#design[@]}" -gt 0 ] || fail "no design files"
for file in "${design[@]}" "$TESTBENCH" "$CLOCK_GATES" \
            "$PLATFORM/verilog/fakeram_256x64.v" "$PLATFORM/verilog/fakeram_256x128.v"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$WORK"
echo "four state: $SOURCE, ${design[*]}"

# MODELS
# The kit's SRAM models hold specify paths that Icarus does not parse, so copies without them
# are used. The netlist also takes functional models of the typical Liberty cells, and
# physical-only cells get empty modules.
models=("$CLOCK_GATES" "$WORK/fakeram_256x64.v" "$WORK/fakeram_256x128.v")
for size in 256x64 256x128; do
  sed '/^ *specify/,/^ *endspecify/d' "$PLATFORM/verilog/fakeram_$size.v" > "$WORK/fakeram_$size.v"
done

if [ "$SOURCE" = netlist ]; then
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
  models+=("$WORK/cells.v" "$WORK/physical.v")
fi

# COMPILE
start=$SECONDS
if ! iverilog -g2012 -s four_state_tb -o "$WORK/four_state.vvp" \
       "$TESTBENCH" "${models[@]}" "${design[@]}" > "$WORK/compile.log" 2>&1; then
  grep -v '^\s*:' "$WORK/compile.log" | head -n 20
  fail "Icarus could not compile the $SOURCE (see $WORK/compile.log)"
fi
echo "four state: compiled in $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
vvp -n "$WORK/four_state.vvp" > "$WORK/run.log" 2>&1 || status=$?
grep -E '^(four state|[a-z_]+ +clk_)' "$WORK/run.log" || true
echo "four state: simulated in $((SECONDS - start)) s"

if [ "$status" -ne 0 ] || ! grep -q '^four state: PASS' "$WORK/run.log"; then
  grep -q '^four state: FAIL' "$WORK/run.log" || fail "simulation ended early (exit $status, see $WORK/run.log)"
  exit 1
fi
