#!/usr/bin/env bash
# CI steps in order; each must pass, and the last line counts them
set -u
cd "$(dirname "$0")/.."

results=build/ci
mkdir -p "$results"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$results/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "   FAIL ($((SECONDS - start)) s), last lines of $results/$name.log:"
        tail -n 25 "$results/$name.log" | sed 's/^/   | /'
    fi
}

placed=build/orfs/results/asap7/vc1_vlc/base/3_place.odb

step model make model-test
step lock signoff lock
step xcheck make xcheck
step bench signoff run signoff/vc1_vlc.toml --only lock,design,bench,mutants,faults -j 4 --out build/signoff/ci_bench
step place make ci-place
step early signoff run signoff/vc1_vlc.toml --early "$placed" --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
