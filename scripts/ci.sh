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

# Sources, testbench and coverage at both levels
step port-bench signoff run signoff/gbx_port.toml --only lock,design,bench,coverage --out "$logs/port-bench" -j 4
step top-bench signoff run signoff/gbx_top.toml --only lock,design,bench,coverage --out "$logs/top-bench" -j 4

# The mutants take longest, so they run one after the other beside every other step
background mutants bash -c 'signoff run signoff/gbx_port.toml --only mutants --out "$0/port-mutants" -j 4 &&
  signoff run signoff/gbx_top.toml --only mutants --out "$0/top-mutants" -j 4' "$logs"

# Release 1.1's patched copy: its lock, design and testbench
step eco-bench bash -c 'make eco-src && signoff run signoff/gbx_top_eco.toml --only lock,design,bench --out "$0" -j 4' "$logs/eco-bench"
step eco-unit-bench make alarm-bench
step eco-cases make release-layouts-cases frozen-list-cases

# Release 1.2's patched copy: its lock, design and testbench, and the bank clock check's bad inputs
step lp-bench bash -c 'make lp-src && signoff run signoff/gbx_top_lp.toml --only lock,design,bench --out "$0" -j 4' "$logs/lp-bench"
step lp-bench-cases make lp-bench-cases
step power-groups-cases make power-groups-cases

# Release 1.3's patched copy: its lock, design and testbench, the bench's bad inputs, and the
# free spare reach's bad input
step meco-bench bash -c 'make meco-src && signoff run signoff/gbx_top_meco.toml --only lock,design,bench --out "$0" -j 4' "$logs/meco-bench"
step meco-unit-bench make meco-bench
step meco-bench-cases make meco-bench-cases
step meco-spare-cases make meco-spare-cases

# Release 1.4's patched copy at 0.833 ns: the lock, design and testbench of both levels, the
# bench's bad copies, the take probe and its bad copy, and the path classes' bad inputs
step fast-bench bash -c 'make fast-src && signoff run signoff/gbx_top_fast.toml --only lock,design,bench --out "$0" -j 4' "$logs/fast-bench"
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
step top-synth make build/gbx_top/synth.v
step top-early signoff run signoff/gbx_top.toml --early build/gbx_top/synth.v --out "$logs/top-early" -j 4
step lp-synth make gbx_top_lp-synth
step lp-early signoff run signoff/gbx_top_lp.toml --early build/gbx_top_lp/synth.v --out "$logs/lp-early" -j 4
step meco-synth make gbx_top_meco-synth
step meco-early signoff run signoff/gbx_top_meco.toml --early build/gbx_top_meco/synth.v --out "$logs/meco-early" -j 4
step fast-port-early signoff run signoff/gbx_port_fast.toml --early build/gbx_port/placed.def --out "$logs/fast-port-early" -j 4
step fast-synth make gbx_top_fast-synth
step fast-early signoff run signoff/gbx_top_fast.toml --early build/gbx_top_fast/synth.v --out "$logs/fast-early" -j 4

collect mutants

echo "$passed passed, $failed failed" | tee "$logs/summary"
[ "$failed" -eq 0 ]
