#!/usr/bin/env bash
# CI steps; each must pass, and the last line counts them
set -u
cd "$(dirname "$0")/.."

results=build/ci
mkdir -p "$results"
passed=0
failed=0

# a step writes its log and its exit code; report reads them in order
run() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"$results/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$results/$name.rc"
}

report() {
    local name=$1
    local code seconds
    read -r code seconds <"$results/$name.rc" || { code=1; seconds=0; }
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        echo "== $name: FAIL ($seconds s), last lines of $results/$name.log:"
        tail -n 25 "$results/$name.log" | sed 's/^/   | /'
    fi
}

placed=build/orfs/results/asap7/vc1_vlc/base/3_place.odb
rm -f "$results"/*.rc

# The simulation group and the placement run share nothing, so they run
# side by side: 7 jobs for the bench, coverage and mutants, 8 threads for placement
# (whose global placement used about 2.3 cores on average in a clean
# checkout's run). At 6 jobs the mutants took 1,695 s and the placement path
# 1,795 s, with its three mode checks one after another.
(
    run bench signoff run signoff/vc1_vlc.toml --only lock,design,bench,coverage,mutants,faults -j 7 --out build/signoff/ci_bench
) &
bench_job=$!
(
    run model make model-test
    run lock signoff lock
    run xcheck make xcheck
    run place make ci-place FLOW_THREADS=8
    if [ -f "$placed" ]; then
        run early signoff run signoff/vc1_vlc.toml --early "$placed" --out build/signoff/ci_early
    else
        echo "1 0" >"$results/early.rc"
        echo "no placed database at $placed" >"$results/early.log"
    fi
) &
flow_job=$!
# the bench runs outside sign-off's bench (about 2 min, one core after the build)
(
    run own make sim-own THREADS=2
) &
own_job=$!
wait "$bench_job" "$flow_job" "$own_job"

for name in model lock xcheck own bench place early; do
    report "$name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
