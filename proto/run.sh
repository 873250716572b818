#!/bin/sh
# =====================================================================
# run.sh
# Model check the miss path protocol models
# =====================================================================
#
# proto/run.sh                 check every model, fail on any error
# proto/run.sh MODEL ...       check the named models (miss_messages, bank_pipeline)
# proto/run.sh --faults        plant each known fault on a copy in the build
#                              folder and fail unless the checker finds it
#
# The checkers use 4 threads and are stopped after 300 s.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/.." && pwd)/build/proto
threads=4
limit=300
mkdir -p "$build"

# Faults that each model must catch, by FAULT value
faults_miss_messages="1 2 3 4 5"
faults_bank_pipeline="1 2 3 4 5 6"

# rumur options per model
options_miss_messages="--deadlock-detection stuck"
options_bank_pipeline="--deadlock-detection stuttering"

check() {
  name=$1
  source=$2
  log=$3
  eval options=\$options_$name
  base=$build/$(basename "$source" .m)
  rumur --quiet --threads $threads --pack-state off $options \
    --output "$base.c" "$source"
  cc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread
  start=$(date +%s)
  status=0
  timeout $limit "$base" --colour off > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
  echo "$name: exit $status, ${states:-no} states, ${seconds} s, log $log"
  return $status
}

run_model() {
  name=$1
  log=$build/$name.log
  if ! check "$name" "$here/$name.m" "$log"; then
    echo "$name: FAIL" >&2
    sed -n '/error trace for the error/,/End of the error trace/p' "$log" | head -n 20 >&2
    return 1
  fi
  if ! grep -q 'No error found' "$log"; then
    echo "$name: FAIL, no verdict in $log" >&2
    return 1
  fi
  echo "$name: PASS"
}

run_faults() {
  name=$1
  eval list=\$faults_$name
  failed=0
  for fault in $list; do
    copy=$build/${name}_fault$fault.m
    sed "s/^\([[:space:]]*FAULT[[:space:]]*:\)[[:space:]]*0;/\1 $fault;/" "$here/$name.m" > "$copy"
    if ! grep -q "FAULT *: $fault;" "$copy"; then
      echo "$name fault $fault: FAULT constant not found" >&2
      failed=1
      continue
    fi
    log=$build/${name}_fault$fault.log
    status=0
    check "$name" "$copy" "$log" || status=$?
    verdict=$(sed -n '/error trace for the error/,$p' "$log" | sed -n '2,$p' \
      | grep -m 1 -v '^[[:space:]]*$' | sed 's/^[[:space:]]*//' || true)
    if [ $status -eq 1 ] && [ -n "$verdict" ]; then
      echo "$name fault $fault: caught ($verdict)"
    else
      echo "$name fault $fault: NOT CAUGHT (exit $status)" >&2
      failed=1
    fi
  done
  return $failed
}

models="miss_messages bank_pipeline"
mode=check
if [ $# -gt 0 ] && [ "$1" = "--faults" ]; then
  mode=faults
  shift
fi
if [ $# -gt 0 ]; then
  models="$*"
fi

result=0
for name in $models; do
  if [ ! -f "$here/$name.m" ]; then
    echo "$name: FAIL, $here/$name.m missing" >&2
    result=1
    continue
  fi
  if [ $mode = faults ]; then
    run_faults "$name" || result=1
  else
    run_model "$name" || result=1
  fi
done
exit $result
