#!/usr/bin/env bash
# Full sign-off: both levels rebuilt to GDS, the signoff command on each, then the project's own
# checks on the routed databases. Each step passes, fails, or is open when listed in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
rm -rf "$out"
mkdir -p "$out/status"

# SIGNOFF_RELEASE=1 adds the release bars: each level's signoff command again with --release,
# once its recorded run has ended, into build/release/, then the hand-off views.
release=${SIGNOFF_RELEASE:-0}
keys="peg_shard damodar_peg scan_sim_peg_shard scan_sim_damodar_peg reset_xsim targets flat_timing"
if [ "$release" = 1 ]; then
  rm -rf build/release
  keys="$keys release_peg_shard release_damodar_peg handoff"
fi

pending_key() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

step() {
  local key=$1
  shift
  local start=$SECONDS
  local status=fail
  echo "signoff: $key started: $*"
  if "$@" >"$out/$key.log" 2>&1; then
    status=pass
  fi
  if [ "$status" = pass ] && [ "$1" = taskset ] && ! tail -n 5 "$out/$key.log" | grep -Eq '^SIGNOFF PASS'; then
    status=fail
  fi
  echo "$status $((SECONDS - start))" >"$out/status/$key"
  echo "signoff: $key finished: $status in $((SECONDS - start)) s"
}

built() {
  if [ "$(cut -d' ' -f1 "$out/status/$1")" != pass ]; then
    tail -n 30 "$out/$1.log"
    echo "signoff: the layouts could not be built ($1)"
    exit 1
  fi
}

# Layouts and views, eight threads on fixed cores. The top's make starts after the shard's, so
# that it reads the latency that the shard's views publish. The shard's sign-off, which reads only
# the shard's files, runs on cores of its own beside the top's build and ends before the top's
# sign-off starts; no other sign-off of the shard runs meanwhile.
step build_peg_shard make --no-print-directory views-peg_shard NUM_CORES=8 FLOW_CPUS=0-7
built build_peg_shard
# A release run compares its figures with the ones that the recorded run has just written, so it
# starts after that run.
{
  step peg_shard taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --record --out build/signoff/peg_shard
  if [ "$release" = 1 ]; then
    step release_peg_shard taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --release --out build/release/peg_shard
  fi
} &
shard_signoff=$!
step build_damodar_peg make --no-print-directory final-damodar_peg NUM_CORES=8 FLOW_CPUS=0-7 TOP_CPUS=0-7
wait "$shard_signoff"
built build_damodar_peg

# The top's signoff command, after the shard's has ended. Each empties its own folder, and the
# top's levels check reads the shard's. The project's checks that read only the final databases
# run beside it on cores 12 to 14; flat timing reads the sign-off's netlists and parasitics, so it
# runs after it.
step damodar_peg taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out build/signoff/damodar_peg &
top_signoff=$!
step scan_sim_peg_shard make --no-print-directory scan-sim-peg_shard SHARD_SCAN_DATABASE=build/peg_shard/6_final.odb
step scan_sim_damodar_peg make --no-print-directory scan-sim-damodar_peg SHARD_SCAN_DATABASE=build/peg_shard/6_final.odb \
  TOP_SCAN_DATABASE=build/damodar_peg/6_final.odb
step reset_xsim make --no-print-directory reset-xsim
step targets make --no-print-directory targets-damodar_peg
wait "$top_signoff"
if [ "$release" = 1 ]; then
  step release_damodar_peg taskset -c 0-7 signoff run signoff/damodar_peg.toml -j 8 --release --out build/release/damodar_peg &
  top_release=$!
fi
step flat_timing make --no-print-directory flat-timing
if [ "$release" = 1 ]; then
  step handoff make --no-print-directory do-handoff
  wait "$top_release"
fi

passed=0
failed=0
open=0
for key in $keys; do
  read -r status seconds <"$out/status/$key"
  echo "---- $key"
  tail -n 8 "$out/$key.log"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  elif pending_key "$key" || tail -n 5 "$out/$key.log" | grep -q '^SIGNOFF OPEN'; then
    open=$((open + 1))
    echo "signoff: $key is open, its misses are listed in signoff/pending"
  else
    failed=$((failed + 1))
    echo "signoff: $key FAILED"
  fi
done
echo "signoff: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
