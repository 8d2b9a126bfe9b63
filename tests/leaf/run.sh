#!/usr/bin/env bash
# Leaf module tests: lint, synthesis and the unit testbenches on Verilator and Icarus
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/leaf
mkdir -p "$BUILD"
cd "$ROOT"

failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for tool in verilator iverilog vvp yosys; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
  fail "FLOW_HOME does not point at an ORFS flow with the ASAP7 platform"
fi
[ "$failures" -eq 0 ] || exit 1

LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
RTL=(rtl/lib/*.sv)
MODELS=(rtl/models/*.sv)
MODULES=(mem_tag_bank mem_log_bank mem_table mem_bist_collar clock_gate sync_2ff reset_sync
         secded24_encode secded24_decode fifo_sync handshake_src handshake_dst)

# Lint. FAIL_DELAY in the wrappers is there for the BIST controller and is
# not used inside them.
for top in "${MODULES[@]}"; do
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "${RTL[@]}" "${MODELS[@]}" \
       >"$BUILD/lint_$top.log" 2>&1; then
    echo "ok   lint $top"
  else
    fail "lint $top (see $BUILD/lint_$top.log)"
  fi
done

# Synthesis, with the macros as Liberty black boxes. Only reset_sync and
# handshake_src may hold asynchronous-reset flops, which read_slang gives as
# $aldff cells.
ASYNC_FLOPS='t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre'
for top in "${MODULES[@]}"; do
  case "$top" in
    reset_sync|handshake_src) flop_rule="select -assert-min 1 $ASYNC_FLOPS" ;;
    *) flop_rule="select -assert-none $ASYNC_FLOPS" ;;
  esac
  if yosys -q -l "$BUILD/synth_$top.log" -p "
      read_liberty -lib $LIB_DIR/fakeram_256x128.lib $LIB_DIR/fakeram_256x64.lib $LIB_DIR/fakeregfile_128x64.lib
      read_slang --threads 1 --top $top ${RTL[*]}
      hierarchy -check -top $top
      flatten
      $flop_rule
      synth -top $top
      check -assert
      stat" >/dev/null 2>&1; then
    echo "ok   synth $top"
  else
    fail "synth $top (see $BUILD/synth_$top.log)"
  fi
done

# Each testbench must pass as it is and fail with +break, on both simulators
declare -A SOURCES=(
  [tb_mem_wrappers]="rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv rtl/lib/mem_bist_collar.sv rtl/lib/mem_tag_bank.sv rtl/lib/mem_log_bank.sv rtl/lib/mem_table.sv"
  [tb_secded]="rtl/lib/secded24_encode.sv rtl/lib/secded24_decode.sv"
  [tb_clock_gate]="rtl/lib/clock_gate.sv"
  [tb_sync]="rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv"
  [tb_fifo]="rtl/lib/fifo_sync.sv"
  [tb_handshake]="rtl/lib/sync_2ff.sv rtl/lib/handshake_src.sv rtl/lib/handshake_dst.sv"
)

# Icarus is slow on the full SEC-DED sweep, so it checks fewer words
declare -A ICARUS_ARGS=([tb_secded]="+words=100")

check_run() {
  local label=$1
  local log=$2
  shift 2
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
    echo "ok   $label: $(grep '^PASS' "$log")"
  else
    fail "$label (see $log)"
  fi
  "$@" +break >"$log.break" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL" "$log.break"; then
    echo "ok   $label fails with +break"
  else
    fail "$label did not fail with +break (see $log.break)"
  fi
}

for tb in tb_mem_wrappers tb_secded tb_clock_gate tb_sync tb_fifo tb_handshake; do
  dir=$BUILD/$tb
  mkdir -p "$dir"
  read -r -a files <<<"${SOURCES[$tb]}"

  if verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$tb" -Mdir "$dir/verilator" "tests/leaf/$tb.sv" "${files[@]}" >"$dir/verilator_build.log" 2>&1; then
    check_run "verilator $tb" "$dir/verilator_run.log" "$dir/verilator/V$tb"
  else
    fail "verilator build $tb (see $dir/verilator_build.log)"
  fi

  if iverilog -g2012 -s "$tb" -o "$dir/$tb.vvp" "tests/leaf/$tb.sv" "${files[@]}" >"$dir/icarus_build.log" 2>&1; then
    read -r -a extra <<<"${ICARUS_ARGS[$tb]:-}"
    check_run "icarus $tb" "$dir/icarus_run.log" vvp -n "$dir/$tb.vvp" "${extra[@]}"
  else
    fail "icarus build $tb (see $dir/icarus_build.log)"
  fi
done

if [ "$failures" -eq 0 ]; then
  echo "PASS all leaf tests"
  exit 0
fi
echo "FAIL $failures leaf checks"
exit 1
