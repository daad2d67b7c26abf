#!/usr/bin/env bash
# Build and check the decode control models
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
out="$root/build/control/murphi"
mkdir -p "$out"

failed=0
for model in buffers history; do
    echo "model $model: generating the verifier"
    rumur --threads 4 --deadlock-detection off --output "$out/$model.c" "$here/$model.m"

    echo "model $model: compiling"
    cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    echo "model $model: checking (log in $out/$model.log)"
    start=$(date +%s)
    timeout 300 "$out/$model" > "$out/$model.log" 2>&1 &
    checker=$!

    # Report the states explored every ten seconds
    while kill -0 "$checker" 2>/dev/null; do
        sleep 2
        seconds=$(( $(date +%s) - start ))
        if [ $(( seconds % 10 )) -lt 2 ]; then
            explored=$(grep -Eo '[0-9]+ states explored' "$out/$model.log" | tail -1 || true)
            echo "model $model: ${seconds}s, ${explored:-starting}"
        fi
    done
    wait "$checker" || true
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$model.log" | tail -1 || true)

    # Pass only on a complete run without errors
    if grep -q 'No error found' "$out/$model.log"; then
        echo "model $model: PASS ($states in ${seconds}s)"
    else
        echo "model $model: FAIL after ${seconds}s"
        grep -v Undefined "$out/$model.log" | grep -E 'Assertion failed|invariant|liveness|error' | head -5 || true
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "models: FAIL"
    exit 1
fi
echo "models: PASS"
