#!/usr/bin/env bash
# Checks run on every landing. Each step passes, fails, or is open when its key stands in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/status"

# open items of the project's own checks: pending rows whose key has no colon
pending_key() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

# run one step, log it and write its status
step() {
  local key=$1
  shift
  local log="$out/$key.log"
  local start=$SECONDS
  local status=fail
  echo "ci: $key started: $*"
  if "$@" >"$log" 2>&1; then
    status=pass
  fi

  # a signoff run that exits 0 must still end on a verdict line
  if [ "$status" = pass ] && [ "$1" = signoff ] && ! tail -n 5 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
    status=fail
  fi

  echo "$status $((SECONDS - start))" >"$out/status/$key"
  echo "ci: $key finished: $status in $((SECONDS - start)) s"
}

# function at both levels, with mutants and coverage, beside the flow
step top_function signoff run signoff/damodar_peg.toml --only lock,design,bench,mutants,coverage -j 5 --out "$out/top_function" &
step shard_function signoff run signoff/peg_shard.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/shard_function" &

# the four-state reset simulation and its bad case, on cores of their own
step reset_xsim make --no-print-directory reset-xsim test-reset-xsim &

# shard through global placement and chain stitching, with its design and floorplan checks
step shard_flow make --no-print-directory ci-flow

# scan shift simulation and target checks on the stitched shard, each with its bad case
step shard_scan make --no-print-directory scan-sim-peg_shard test-scan-sim \
  SHARD_SCAN_DATABASE=build/peg_shard/3_2_stitch.odb &
step shard_early signoff run signoff/peg_shard.toml --early build/peg_shard/3_2_stitch.odb -j 2 --out "$out/shard_early"

# The top is judged on its synthesized netlist, which needs the shard's placed abstract. Its
# early run has no shard views, so paths into the shards are left to the whole run.
step top_synth make --no-print-directory abstract-peg_shard synth-damodar_peg
step top_early signoff run signoff/damodar_peg.toml --early build/damodar_peg/1_synth.v -D shard_views="$out/no_views" -j 2 --out "$out/top_early"

# The target check's bad cases: a stitched shard with faults, and a top floorplan without the
# shard's figures.
step target_cases make --no-print-directory floorplan-damodar_peg test-targets TARGETS_CASE_DB=build/peg_shard/3_2_stitch.odb \
  TARGETS_TOP_CASE_DB=build/damodar_peg/2_5_pdn.odb

wait

# summary
passed=0
failed=0
open=0
for key in top_function shard_function reset_xsim shard_flow shard_scan shard_early top_synth top_early target_cases; do
  log="$out/$key.log"
  echo "---- $key"
  if [ ! -f "$out/status/$key" ]; then
    echo "ci: $key left no status"
    failed=$((failed + 1))
    continue
  fi
  tail -n 12 "$log"
  read -r status seconds <"$out/status/$key"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
    echo "ci: $key passed in $seconds s"
  elif pending_key "$key"; then
    open=$((open + 1))
    echo "ci: $key failed and is listed in signoff/pending"
  else
    failed=$((failed + 1))
    echo "ci: $key FAILED in $seconds s"
  fi
done

echo "ci: $open open"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
