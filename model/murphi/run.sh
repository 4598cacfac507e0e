#!/usr/bin/env bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD_DIR:-$repo/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
failures=0

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found (install the rumur package and a C compiler)" >&2
        exit 2
    fi
done
mkdir -p "$work" || exit 2

constant() {
    sed -n "s/^  $2: \([0-9]*\);.*/\1/p" "$here/$1.m"
}

# Write a copy of a model with some constants changed, and fail if one of them is missing
derive() {
    local model=$1 target=$2
    shift 2
    cp "$here/$model.m" "$target" || return 1
    local setting name value
    for setting in "$@"; do
        name=${setting%%=*}
        value=${setting#*=}
        if [ "$(grep -c "^  $name: [0-9]*;" "$target")" != 1 ]; then
            echo "model: constant $name not found once in $model.m" >&2
            return 1
        fi
        sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$target" || return 1
    done
}

# Generate, compile and run one verifier; expect "pass" or a message that the run must report
check() {
    local expect=$1 model=$2
    shift 2
    local label=$model
    [ $# -gt 0 ] && label="$model $*"
    local name
    name=$(echo "$label" | tr ' =' '_-')
    local source=$work/$name.m

    echo "model: $label (expect ${expect})"
    if ! derive "$model" "$source" "$@"; then
        failures=$((failures + 1))
        return
    fi

    # Use one thread for the broken variants so that the trace is the shortest one
    local count=$threads
    [ "$expect" != pass ] && count=1
    if ! rumur --quiet --threads "$count" --value-type int32_t --colour off --output "$work/$name.c" "$source" \
            >"$work/$name.rumur.log" 2>&1; then
        echo "model:   rumur failed, see $work/$name.rumur.log"
        failures=$((failures + 1))
        return
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
        echo "model:   compile failed, see $work/$name.cc.log"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS status
    timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1 </dev/null
    status=$?
    local elapsed=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states' "$work/$name.log" | tail -1)

    # Judge the outcome
    if [ "$status" = 124 ]; then
        echo "model:   FAIL, no result within ${limit} s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && grep -q 'No error found' "$work/$name.log"; then
            echo "model:   pass, ${states:-? states}, ${elapsed} s"
        else
            echo "model:   FAIL (exit $status), ${states:-? states}, see $work/$name.log"
            grep -E 'error trace for|not hit' -A2 "$work/$name.log" | grep -v '^$' | sed 's/^/model:     /'
            failures=$((failures + 1))
        fi
    else
        if [ "$status" != 0 ] && grep -qF "$expect" "$work/$name.log"; then
            echo "model:   fails as expected, ${states:-? states}, ${elapsed} s, trace in $work/$name.log"
        else
            echo "model:   FAIL, the broken variant did not report \"$expect\" (exit $status), see $work/$name.log"
            failures=$((failures + 1))
        fi
    fi
}

# Run the readout credit loop
check pass readout_credit
check "receive FIFO overflow" readout_credit RX_DEPTH=3
check "receive FIFO empty in a data row" readout_credit RX_DEPTH=3 CREDIT_INIT=3
check "receive FIFO empty in a data row" readout_credit PREFETCH_DEPTH=3

# Run the interleaver pipelines, small and at full size
read_stages=$(constant interleaver_pipeline READ_STAGES)
if [ -z "$read_stages" ]; then
    echo "model: READ_STAGES not found in interleaver_pipeline.m" >&2
    exit 2
fi
full="ROWS=128 MARKER_PERIOD=1024 PERMUTE=29"
check pass interleaver_pipeline
check pass interleaver_pipeline $full
check "ports A and B address one row in a cycle" interleaver_pipeline WRITE_STAGES=$((read_stages + 1))
check "ports A and B address one row in a cycle" interleaver_pipeline WRITE_STAGES=$((read_stages - 1))
check "ports A and B address one block in a cycle" interleaver_pipeline $full WRITE_STAGES=$((read_stages - 1))

# Check that a marker period without drift is refused
check 'cover "marker before the last frame position" not hit' interleaver_pipeline MARKER_PERIOD=5

if [ "$failures" -gt 0 ]; then
    echo "model: $failures check(s) failed"
    exit 1
fi
echo "model: all checks passed"
