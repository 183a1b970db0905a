#!/usr/bin/env bash
# ------------------------------------------------------------------------
# ci_steps.sh
# Runs the CI steps and counts passes and failures
# ------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci/logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Step runner
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf '%-24s PASS  %5ds\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf '%-24s FAIL  %5ds  (log %s)\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
        tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL with exit 0
signoff_step() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    local rc=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    rm -f "$log"
    [ "$rc" -eq 0 ] && [ -n "$verdict" ] && ! [[ $verdict =~ FAIL|ERROR ]]
}


step model-tests        python3 -m pytest -q tests
step docs               make docs-check
step vectors            make vectors-check
step port-function      signoff_step signoff/bhs_port.toml --only lock,design,bench,coverage${CI_MUTANTS:-,mutants} -j 8 --out build/ci/port_function
step top-function       signoff_step signoff/bhs_top.toml --only lock,design,bench,coverage${CI_MUTANTS:-,mutants} -j 8 --out build/ci/top_function
step unit-proofs        make -j 4 -f scripts/checks.mk unit-proofs
step reset-crossing     make -f scripts/checks.mk check-reset-crossing
step reset-hop-bench    make -f tools/sim.mk extra
step port-place         make port-ci-place
step port-equivalence   make port-ci-equivalence
step port-floorplan     make port-ci-floorplan
step port-early         make port-ci-early
step top-early          make top-ci-early

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
