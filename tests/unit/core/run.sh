#!/bin/sh
# Builds the tag core bench with Verilator and runs its tests, at the
# package's merge-buffer depth and at depths 16 and 32. Exits non-zero when a
# run fails or does not print PASS, or when a depth run never fills the buffer.
set -e
cd "$(dirname "$0")/../../.."
out=build/unit_core/sim

core_files="rtl/partition/tag_core_pkg.sv
  rtl/lib/clock_gate.sv rtl/lib/secded24_encode.sv rtl/lib/mem_bist_collar.sv
  rtl/lib/mem_tag_bank.sv rtl/lib/mem_table.sv
  rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_128x64.sv
  rtl/partition/merge_buffer.sv rtl/partition/issue_select.sv
  rtl/partition/init_sequencer.sv rtl/partition/poison_table.sv
  rtl/partition/dirty_array.sv rtl/partition/tag_lookup.sv
  rtl/partition/tag_verdict.sv rtl/partition/row_write.sv
  rtl/partition/tag_core.sv tests/unit/core/tb_tag_core.sv"

# Build one bench; the depth variants use a copy of the package
build() {
  name=$1
  package=$2
  mkdir -p "$out/$name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_tag_core -Mdir "$out/$name" -o tb_tag_core \
    "$package" $core_files > "$out/$name/build.log" 2>&1 || {
    tail -40 "$out/$name/build.log"
    exit 1
  }
}

status=0
run() {
  name=$1
  shift
  log="$out/$name/$(echo "$*" | tr -d '+' | tr ' =' '_-').log"
  "$out/$name/tb_tag_core" "$@" $EXTRA_ARGS > "$log" 2>&1 || true
  if grep -q '^PASS$' "$log" && ! grep -q '^FAIL\|^ERROR' "$log"; then
    echo "PASS $name $* ($(grep '^verdicts' "$log"))"
  else
    echo "FAIL $name $* (see $log)"
    status=1
  fi
}

build package rtl/tag_pkg.sv
run package +test=directed
run package +test=random +seed=1
run package +test=random +seed=2
run package +test=random +seed=3

# Four-state check with Icarus
iverilog -g2012 -o "$out/xcheck.vvp" -s tb_tag_core_xcheck rtl/tag_pkg.sv \
  $(echo "$core_files" | sed 's#tests/unit/core/tb_tag_core.sv##') \
  tests/unit/core/tb_tag_core_xcheck.sv > "$out/xcheck_build.log" 2>&1 || {
  tail -20 "$out/xcheck_build.log"
  exit 1
}
if vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 && grep -q '^PASS$' "$out/xcheck.log"; then
  echo "PASS xcheck"
else
  echo "FAIL xcheck (see $out/xcheck.log)"
  status=1
fi

for depth in 16 32; do
  mkdir -p "$out/depth$depth"
  sed "s/MB_DEPTH = [0-9]*;/MB_DEPTH = $depth;/" rtl/tag_pkg.sv > "$out/depth$depth/tag_pkg.sv"
  build "depth$depth" "$out/depth$depth/tag_pkg.sv"
  run "depth$depth" +test=directed
  run "depth$depth" +test=random +seed=5
  if ! grep -q "peak entries $depth\$" "$out/depth$depth/test-random_seed-5.log"; then
    echo "FAIL depth$depth: the merge buffer never filled"
    status=1
  fi
done
exit $status
