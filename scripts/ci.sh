#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the CI steps in three parallel streams
# ============================================================================
#
# Usage: scripts/ci.sh FIRST -- VERIFY -- PARTITION -- HANDOFF -- TOP
# Every step runs whatever failed before it, and each log is kept in
# build/ci. The top's layout waits for the partition's views, because both
# streams would otherwise build them at once.

set -u

results=build/ci/results
mkdir -p build/ci
: > "$results"
rm -f build/ci/handoff.done

run_step() {
    local step=$1
    local start result
    start=$(date +%s)
    if ${MAKE:-make} --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        result=PASS
    else
        result=FAIL
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)" | tee -a "$results"
    if [ "$result" = FAIL ]; then
        tail -n 25 "build/ci/$step.log" | sed "s/^/$step: /"
    fi
}

# Steps of each stream
groups=()
current=""
for word in "$@"; do
    if [ "$word" = "--" ]; then
        groups+=("$current")
        current=""
    else
        current="$current $word"
    fi
done
groups+=("$current")
if [ ${#groups[@]} -ne 5 ]; then
    echo "ci.sh: expected five groups of steps, got ${#groups[@]}"
    exit 2
fi

# Shared set-up
for step in ${groups[0]}; do
    run_step "$step"
done

# Streams
(
    for step in ${groups[1]}; do
        run_step "$step"
    done
) &
(
    for step in ${groups[3]}; do
        run_step "$step"
    done
    touch build/ci/handoff.done
    for step in ${groups[2]}; do
        run_step "$step"
    done
) &
(
    top_steps=(${groups[4]})
    run_step "${top_steps[0]}"
    while [ ! -e build/ci/handoff.done ]; do
        sleep 20
    done
    for step in "${top_steps[@]:1}"; do
        run_step "$step"
    done
) &
wait

# Summary
expected=$(( $(echo ${groups[@]} | wc -w) ))
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [ $(( passed + failed )) -ne "$expected" ]; then
    echo "ci.sh: $(( passed + failed )) results for $expected steps"
    failed=$(( expected - passed ))
fi
failures=$(grep '^FAIL ' "$results" | awk '{print $2}' | tr '\n' ' ')
[ -z "$failures" ] || echo "failed: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
