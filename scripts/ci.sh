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

# Steps that run beside the others, with their verdicts read at the end
background() {
  local name=$1
  shift
  (
    start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - start)) s, beside the others)" > "$logs/$name.verdict"
    else
      echo "FAIL $name ($((SECONDS - start)) s, beside the others), end of $logs/$name.log:" > "$logs/$name.verdict"
    fi
  ) &
}

collect() {
  wait
  for name in "$@"; do
    if [ ! -f "$logs/$name.verdict" ]; then
      failed=$((failed + 1))
      echo "FAIL $name: no verdict"
      continue
    fi
    cat "$logs/$name.verdict"
    if grep -q '^PASS' "$logs/$name.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 20 "$logs/$name.log" | sed 's/^/    /'
    fi
  done
}

# Release 1.5's sources: every release's patches and the fixes, applied to the copies of the
# 1.0 GHz and 1.2 GHz tops, from which the partition is also built
step sources make meco-src fast-src

# Sources, testbench and coverage of the partition and the 1.0 GHz top
step port-bench signoff run signoff/gbx_port.toml --only lock,design,bench,coverage --out "$logs/port-bench" -j 4
step top-bench signoff run signoff/gbx_top_meco.toml --only lock,design,bench,coverage --out "$logs/top-bench" -j 4

# The mutants take longest, so they run one after the other beside every other step
background mutants bash -c 'signoff run signoff/gbx_port.toml --only mutants --out "$0/port-mutants" -j 4 &&
  signoff run signoff/gbx_top_meco.toml --only mutants --out "$0/top-mutants" -j 4' "$logs"

# The register file bench, the skew timeout probe's short run, and the bad inputs of the
# bench's bank clock and ALARM checks, of the spare reach, the power table and the digests
step unit-bench make meco-bench
step bench-cases make lp-bench-cases meco-bench-cases
step spare-cases make meco-spare-cases
step power-groups-cases make power-groups-cases
step release-cases make release-layouts-cases frozen-list-cases

# The 1.2 GHz grade at 0.833 ns: the lock, design and testbench of both levels, the bench's
# bad copies, the take probe and its bad copy, and the path classes' bad inputs
step fast-bench signoff run signoff/gbx_top_fast.toml --only lock,design,bench --out "$logs/fast-bench" -j 4
step fast-port-bench signoff run signoff/gbx_port_fast.toml --only lock,design,bench --out "$logs/fast-port-bench" -j 4
step fast-bench-cases make fast-bench-cases
step fast-take-probe make fast-take-probe fast-take-probe-case
step path-classes-cases make path-classes-cases

# Partition through global placement, with its own checks
step floorplan-cases make check-cases
step port-place make gbx_port-place
step port-floorplan make gbx_port-check
step port-equivalence make gbx_port-equivalence

# Constraints of every level
step port-early signoff run signoff/gbx_port.toml --early build/gbx_port/placed.def --out "$logs/port-early" -j 4
step top-synth make gbx_top_meco-synth
step top-early signoff run signoff/gbx_top_meco.toml --early build/gbx_top_meco/synth.v --out "$logs/top-early" -j 4
step fast-port-early signoff run signoff/gbx_port_fast.toml --early build/gbx_port/placed.def --out "$logs/fast-port-early" -j 4
step fast-synth make gbx_top_fast-synth
step fast-early signoff run signoff/gbx_top_fast.toml --early build/gbx_top_fast/synth.v --out "$logs/fast-early" -j 4

collect mutants

echo "$passed passed, $failed failed" | tee "$logs/summary"
[ "$failed" -eq 0 ]
