#!/bin/sh
# Protocol model checks
set -u

here=$(dirname "$0")
out=${1:-build/model}
threads=${THREADS:-2}
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

failed=0
for model in queue_messages dequeue_pipeline; do
  echo "model: $model: generating and compiling the verifier"
  if ! rumur --threads "$threads" --pack-state off --set-capacity 536870912 \
         --output "$out/$model.c" "$here/$model.m" ||
     ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "model: $model: FAIL, no verifier built"
    failed=1
    continue
  fi

  # Keep the whole log, since a counterexample trace is its last part.
  echo "model: $model: checking with $threads threads, limit $limit s"
  start=$(date +%s)
  timeout "$limit" "$out/$model" >"$out/$model.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\) in .*/\1/p' "$out/$model.log")

  if [ "$status" -eq 124 ]; then
    echo "model: $model: FAIL, not finished in $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log" ||
       [ -z "$explored" ]; then
    echo "model: $model: FAIL after $seconds s (exit $status), see $out/$model.log"
    sed -n '/error trace for the error:/{n;n;p;}' "$out/$model.log"
    grep -E 'violated|not hit' "$out/$model.log" | head -5
    failed=1
  else
    echo "model: $model: PASS, $explored in $seconds s"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
