#!/usr/bin/env bash
# CI steps, each logged to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), end of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Sources, testbench and coverage at both levels
step port-bench signoff run signoff/gbx_port.toml --only lock,design,bench,coverage --out "$logs/port-bench" -j 4
step top-bench signoff run signoff/gbx_top.toml --only lock,design,bench,coverage --out "$logs/top-bench" -j 4
step port-mutants signoff run signoff/gbx_port.toml --only mutants --out "$logs/port-mutants" -j 4
step top-mutants signoff run signoff/gbx_top.toml --only mutants --out "$logs/top-mutants" -j 4

# Release 1.1's patched copy: its lock, design and testbench
step eco-bench bash -c 'make eco-src && signoff run signoff/gbx_top_eco.toml --only lock,design,bench --out "$0" -j 4' "$logs/eco-bench"
step eco-unit-bench make alarm-bench
step eco-cases make release-layouts-cases frozen-list-cases

# Release 1.2's patched copy: its lock, design and testbench, and the bank clock check's bad inputs
step lp-bench bash -c 'make lp-src && signoff run signoff/gbx_top_lp.toml --only lock,design,bench --out "$0" -j 4' "$logs/lp-bench"
step lp-bench-cases make lp-bench-cases
step power-groups-cases make power-groups-cases

# Partition through global placement, with its own checks
step floorplan-cases make check-cases
step port-place make gbx_port-place
step port-floorplan make gbx_port-check
step port-equivalence make gbx_port-equivalence

# Constraints of every level
step port-early signoff run signoff/gbx_port.toml --early build/gbx_port/placed.def --out "$logs/port-early" -j 4
step top-synth make build/gbx_top/synth.v
step top-early signoff run signoff/gbx_top.toml --early build/gbx_top/synth.v --out "$logs/top-early" -j 4
step lp-synth make gbx_top_lp-synth
step lp-early signoff run signoff/gbx_top_lp.toml --early build/gbx_top_lp/synth.v --out "$logs/lp-early" -j 4

echo "$passed passed, $failed failed" | tee "$logs/summary"
[ "$failed" -eq 0 ]
