#!/usr/bin/env bash
# Periphery unit benches, failing if any bench fails. Arguments such as
# +corrupt are passed to every run.
set -u
cd "$(dirname "$0")/../../.."

build=build/unit_periph
threads=${THREADS:-4}
mkdir -p "$build"

periphery=(
  rtl/tag_pkg.sv
  rtl/lib/fifo_sync.sv
  rtl/lib/clock_gate.sv
  rtl/partition/priority_pick.sv
  rtl/partition/response_queue.sv
  rtl/partition/event_queue.sv
  rtl/partition/command_issue.sv
  rtl/partition/completion_tracker.sv
  rtl/partition/completion_input.sv
  rtl/partition/writeback_tracker.sv
  rtl/partition/op_sequencer.sv
  rtl/partition/tag_partition.sv
)

# bench top, then its own files
benches=(
  "tb_partition tests/unit/periph/tag_core_stub.sv tests/unit/periph/tb_partition.sv"
  "tb_completion_tracker tests/unit/periph/tb_completion_tracker.sv"
  "tb_response_queue tests/unit/periph/tb_response_queue.sv"
)

status=0
for entry in "${benches[@]}"; do
  read -r top files <<< "$entry"
  out=$build/$top
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$threads" \
       -Mdir "$out" --top-module "$top" -o "$top" "${periphery[@]}" $files > "$out.build.log" 2>&1; then
    echo "$top: BUILD FAILED (see $out.build.log)"
    status=1
    continue
  fi
  "$out/$top" "$@" > "$out.log" 2>&1
  result=$(grep -E '^BENCH (PASS|FAIL)' "$out.log" | tail -n 1)
  echo "$top: ${result:-no verdict}"
  if [ "$result" != "BENCH PASS" ]; then
    status=1
  fi
done
exit $status
