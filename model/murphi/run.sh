#!/usr/bin/env bash
# ==================================================================
# run.sh : generate, compile and check the Murphi models
# ==================================================================
#
# run.sh          check both models, fail on any error or timeout
# run.sh faults   apply each patch in faults/ and fail unless it is caught

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$work"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done

# check NAME SOURCE: 0 clean, 1 error found, 2 did not finish
check() {
  local name=$1 source=$2
  rumur --threads "$threads" --deadlock-detection stuck --output "$work/$name.c" "$source" \
    || return 2
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2

  local start=$SECONDS
  nice timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1)
  if [ "$status" -eq 124 ] || ! grep -q 'error(s) found\|No error found' "$work/$name.log"; then
    echo "$name: did not finish in ${limit}s"
    return 2
  fi
  if grep -q 'No error found' "$work/$name.log" && [ "$status" -eq 0 ]; then
    echo "$name: no error, $states, ${seconds}s"
    return 0
  fi
  echo "$name: $(grep -A2 'error trace for the error\|violated\|not hit' "$work/$name.log" \
    | grep -v '^--$\|error trace\|^\s*$' | head -1 | sed 's/^\s*//; s/:$//'), $states, ${seconds}s"
  return 1
}

failed=0

if [ "${1:-}" = faults ]; then
  for patch in "$here"/faults/*.patch; do
    fault=$(basename "$patch" .patch)
    model=$(sed -n 's|^+++ b/\(.*\)$|\1|p' "$patch")
    cp "$here/$model" "$work/$fault.m"
    patch --quiet "$work/$fault.m" "$patch" || { echo "FAIL $fault: patch does not apply"; failed=1; continue; }
    check "$fault" "$work/$fault.m"
    case $? in
      1) echo "CAUGHT $fault" ;;
      0) echo "FAIL $fault: not caught"; failed=1 ;;
      *) echo "FAIL $fault: check did not finish"; failed=1 ;;
    esac
  done
else
  for model in slot_protocol bank_pipeline; do
    check "$model" "$here/$model.m"
    case $? in
      0) echo "PASS $model" ;;
      *) echo "FAIL $model"; failed=1 ;;
    esac
  done
fi

exit $failed
