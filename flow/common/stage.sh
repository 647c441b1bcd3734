#!/usr/bin/env bash
# Run one flow stage unless the content of its inputs is unchanged since its last good run.
# usage: stage.sh DIR NAME OUTPUT "INPUT FILES" "SETTINGS" -- COMMAND...
set -euo pipefail

dir=$1
name=$2
output=$3
inputs=$4
settings=$5
shift 5
[ "$1" = "--" ] && shift

mkdir -p "$dir/logs"
key_file="$dir/$name.key"
log="$dir/logs/$name.log"

# key over input contents, not dates
key=$(
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "stage $name: input $file is missing" >&2
        exit 1
      fi
      printf '%s %s\n' "$(sha256sum <"$file" | cut -d' ' -f1)" "$file"
    done
    printf 'settings %s\n' "$settings"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage $name: inputs unchanged, keeping $output"
  exit 0
fi

echo "stage $name: running, log in $log"
rm -f "$key_file"
start=$SECONDS
if ! "$@" >"$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage $name: FAILED after $((SECONDS - start)) s"
  exit 1
fi
if [ ! -f "$output" ]; then
  tail -n 30 "$log"
  echo "stage $name: FAILED, $output was not written"
  exit 1
fi
echo "$key" >"$key_file"
echo "stage $name: done in $((SECONDS - start)) s"
