#!/usr/bin/env bash
# Protocol model checks
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"
build=$(realpath "$build")
time_limit=300
threads=4

# Fail early without the model checker
if ! command -v rumur > /dev/null 2>&1; then
  echo "FAIL: rumur is not installed (apt-get install -y rumur)"
  exit 1
fi

if [ $# -gt 0 ]; then
  models=()
  for path in "$@"; do
    models+=("$(realpath "$path")")
  done
else
  models=("$here/messages.m" "$here/pipeline.m")
fi

mkdir -p "$build"
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$build/$name.log"

  # Apply a patch to the model its header names
  if [[ "$model" == *.patch ]]; then
    name=$(basename "$model" .patch)
    base=$(sed -n 's/^--- \([^[:space:]]*\).*/\1/p' "$model" | head -n 1)
    if [ -z "$base" ] || [ ! -f "$root/$base" ]; then
      echo "FAIL $name: patch $model names no model file"
      failed=1
      continue
    fi
    cp "$root/$base" "$build/$name.m"
    if ! patch -s "$build/$name.m" < "$model"; then
      echo "FAIL $name: patch $model does not apply to $base"
      failed=1
      continue
    fi
    model="$build/$name.m"
    log="$build/$name.log"
  fi

  # Generate and compile the verifier
  echo "$name: generating verifier"
  if [ ! -f "$model" ]; then
    echo "FAIL $name: model file $model not found"
    failed=1
    continue
  fi
  rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$build/$name.c" "$model"
  gcc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" -lpthread

  # Run the search under the time limit
  echo "$name: searching (limit ${time_limit} s)"
  start=$(date +%s.%N)
  set +e
  timeout "$time_limit" "$build/$name" > "$log" 2>&1
  code=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -n 1)

  # Accept only a complete search without errors
  if [ "$code" -eq 124 ]; then
    printf 'FAIL %s: time-out after %d s\n' "$name" "$time_limit"
    failed=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    printf 'FAIL %s: exit code %d, %s states\n' "$name" "$code" "${states:-unknown}"
    grep -A 2 'error trace for' "$log" | sed -n '3p'
    sed -n '/error trace for/,/End of the error trace/p' "$log"
    failed=1
  else
    printf 'PASS %s: %s states, %.1f s\n' "$name" "$states" "$seconds"
  fi
done

exit "$failed"
