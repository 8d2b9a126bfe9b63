#!/usr/bin/env bash
# Check the Murphi models with rumur. Runs outside CI (make model).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

threads=8
limit=300
passed=0
failed=0

if ! command -v rumur > /dev/null; then
  echo "rumur not found (apt-get install -y rumur)" >&2
  exit 2
fi
if ! command -v cc > /dev/null; then
  echo "no C compiler found" >&2
  exit 2
fi

# check NAME MODEL DEADLOCK EXPECT [SED...]
# Builds a copy of model/MODEL.m edited by the sed expressions, checks it,
# and counts it as passed when the outcome is EXPECT (pass or fail).
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source=$out/$name.m

  cp "$root/model/$model.m" "$source"
  for edit in "$@"; do
    local before
    before=$(cksum < "$source")
    sed -i "$edit" "$source"
    if [ "$(cksum < "$source")" = "$before" ]; then
      echo "FAIL  $name: the edit $edit changed nothing"
      failed=$((failed + 1))
      return
    fi
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --colour off \
         --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL  $name: rumur could not build the verifier"
    cat "$out/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL  $name: the verifier does not compile"
    cat "$out/$name.cc.log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  local outcome=error
  if [ "$status" -eq 124 ]; then
    outcome=timeout
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    outcome=pass
  elif grep -q 'error(s) found' "$out/$name.log"; then
    outcome=fail
  fi

  local reason
  reason=$(grep -m1 -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ -z "$reason" ]; then
    reason=$(grep -m1 'liveness property' "$out/$name.log" | sed 's/^[[:space:]]*//; s/:$//')
  fi
  if [ "$outcome" = "$expect" ]; then
    echo "PASS  $name: $outcome as expected, $states, ${seconds} s ${reason:+($reason)}"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: $outcome, expected $expect, $states, ${seconds} s ${reason:+($reason)}"
    failed=$((failed + 1))
  fi
}

# Message model: one way, four requests, then two ways, then five requests
check messages messages stuck pass
check messages_2way messages stuck pass 's/WAY_COUNT: 1;/WAY_COUNT: 2;/'
check messages_5req messages stuck pass 's/REQUEST_COUNT: 4;/REQUEST_COUNT: 5;/'

# Pipeline model: three requests; two requests and one error injection;
# one way and four requests, where a way with an RD outstanding is evicted
# and its line allocated again; four requests without the liveness check
one_way=('s/WAY_COUNT: 2;/WAY_COUNT: 1;/' 's/LINE_COUNT: 3;/LINE_COUNT: 2;/' 's/REQUEST_COUNT: 3;/REQUEST_COUNT: 4;/')
inject=('s/REQUEST_COUNT: 3;/REQUEST_COUNT: 2;/' 's/INJECT_BUDGET: 0;/INJECT_BUDGET: 1;/')
check pipeline pipeline off pass
check pipeline_inject pipeline off pass "${inject[@]}"
check pipeline_1way pipeline off pass "${one_way[@]}"
check pipeline_4req pipeline off pass 's/REQUEST_COUNT: 3;/REQUEST_COUNT: 4;/' '/^liveness/,/;$/d'

# Every deliberate fault must be caught
for fault in 1 2 3 4 5; do
  check "messages_fault$fault" messages stuck fail "s/FAULT: 0;/FAULT: $fault;/"
done
check messages_fault6 messages stuck fail 's/FAULT: 0;/FAULT: 6;/' 's/REQUEST_COUNT: 4;/REQUEST_COUNT: 5;/'
for fault in 1 3 4 5 6 7 9 10; do
  check "pipeline_fault$fault" pipeline off fail "s/FAULT: 0;/FAULT: $fault;/"
done
check pipeline_fault2 pipeline off fail 's/FAULT: 0;/FAULT: 2;/' "${inject[@]}"
check pipeline_fault8 pipeline off fail 's/FAULT: 0;/FAULT: 8;/' "${one_way[@]}"

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
