#!/bin/bash
# Checks run on every landing; each step counts as one test
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "$log"
    fi
    grep -E '^SIGNOFF|^(PASS|FAIL|OPEN|N/A) ' "$log" | sed 's/^/    /' || true
}

step lock signoff lock
step function-mrt signoff run signoff/mrt.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-mrt
step function-mrt_subtree signoff run signoff/mrt_subtree.toml --only lock,design,bench --out build/ci/signoff-mrt_subtree
step assertions make check-assertions check-faults
step eco-cases make check-eco-cases
step synth make synth
step place-mrt_subtree make mrt_subtree-place
step floorplan-check make check-floorplan-mrt_subtree
step equivalence make eq-mrt_subtree EQ_NETLIST=build/mrt_subtree/pnr/4_place.v
step early-mrt_subtree signoff run signoff/mrt_subtree.toml --early build/mrt_subtree/pnr/4_place.def --out build/ci/early-mrt_subtree
step early-mrt signoff run signoff/mrt.toml --early build/mrt/synth/synth.v --out build/ci/early-mrt
step grade-bars make GRADE=1250 check-grade-bars
step grade-place make GRADE=1250 synth-mrt_subtree mrt_subtree-place check-floorplan-mrt_subtree
step grade-early-mrt_subtree signoff run signoff/mrt_subtree-1250.toml --early build/1250/mrt_subtree/pnr/4_place.def \
    --out build/ci/early-mrt_subtree-1250
step c0-bars make GRADE=c0 check-c0-bars check-footprint-cases check-metal-cases
step c0-place make GRADE=c0 mrt_subtree-place check-floorplan-mrt_subtree
step c0-spares make GRADE=c0 check-spares-mrt_subtree check-spare-cases-mrt_subtree \
    LAYOUT_DEF_mrt_subtree=build/c0/mrt_subtree/pnr/4_place.def
step c0-early-mrt_subtree signoff run signoff/mrt_subtree-c0.toml --early build/c0/mrt_subtree/pnr/4_place.def \
    --out build/ci/early-mrt_subtree-c0
step c1-patches make c1-sources
step c1-bench signoff run signoff/mrt-c1.toml --only lock,design,bench --out build/ci/signoff-mrt-c1
step d0-patches make d0-sources
step d0-bench signoff run signoff/mrt-d0.toml --only lock,design,bench --out build/ci/signoff-mrt-d0
step d0-place make GRADE=d0 mrt-place check-floorplan-mrt check-floorplan-cases
step d0-early signoff run signoff/mrt-d0.toml --early build/d0/mrt/pnr/4_place.def --out build/ci/early-mrt-d0
step e0-patches make e0-sources
step e0-bench-mrt_subtree signoff run signoff/mrt_subtree-e0.toml --only lock,design,bench --out build/ci/signoff-mrt_subtree-e0
step e0-bench-mrt signoff run signoff/mrt-e0.toml --only lock,design,bench --out build/ci/signoff-mrt-e0
step e0-place make GRADE=e0 mrt_subtree-place check-floorplan-mrt_subtree check-spares-mrt_subtree check-spare-cases-mrt_subtree \
    LAYOUT_DEF_mrt_subtree=build/e0/mrt_subtree/pnr/4_place.def
step e0-equivalence make GRADE=e0 eq-mrt_subtree EQ_NETLIST=build/e0/mrt_subtree/pnr/4_place.v
step e0-early signoff run signoff/mrt_subtree-e0.toml --early build/e0/mrt_subtree/pnr/4_place.def \
    --out build/ci/early-mrt_subtree-e0

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
