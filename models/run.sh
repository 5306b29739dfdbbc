#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=${MODEL_DIR:-$root/models}
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL rumur not found (apt package rumur)"
    exit 1
fi
mkdir -p "$work"

status=0
for name in ${*:-slot_protocol rmw_pipeline clock_switch}; do
    source="$models/$name.m"
    log="$work/$name.log"

    if ! rumur --threads "$threads" --output "$work/$name.c" "$source" >"$log" 2>&1; then
        echo "FAIL $name: rumur could not generate the verifier, see $log"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $name: verifier did not compile, see $log"
        status=1
        continue
    fi

    # a model that needs more than five minutes must be cut down
    start=$(date +%s)
    timeout "$limit" "$work/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    states=$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: no verdict within $limit s"
        status=1
    elif [ "$code" -eq 0 ] && grep -a -q 'No error found' "$log"; then
        echo "PASS $name: $states ($seconds s wall)"
    else
        reason=$(grep -a -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
        [ -n "$reason" ] || reason=$(grep -a -E 'violated|failed' "$log" | head -n 1 | sed 's/^[[:space:]]*//')
        echo "FAIL $name: ${reason:-exit code $code} ($states), trace in $log"
        status=1
    fi
done

exit $status
