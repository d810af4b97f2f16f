#!/bin/bash
# Run a flow stage only when the content of its inputs has changed since its last good run.
# Usage: stage.sh LEVEL_DIR STAGE "VARIABLES" "OUTPUTS" INPUT... -- COMMAND...
set -euo pipefail

level_dir=$1
stage=$2
variables=$3
outputs=$4
shift 4

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
[ $# -gt 0 ] || { echo "stage.sh: $stage has no command" >&2; exit 2; }

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "stage.sh: $stage: missing input $input" >&2; exit 1; }
done

mkdir -p "$level_dir"
stamp=$level_dir/$stage.sha256
log=$level_dir/$stage.log

# Inputs by content, then the stage's settings and command
digest=$( {
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum < "$input"
  done
  for name in $variables; do
    printf '%s=%s\n' "$name" "${!name-}"
  done
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1 )

current=0
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  current=1
  for output in $outputs; do
    [ -f "$output" ] || current=0
  done
fi
if [ $current = 1 ]; then
  echo "$stage: up to date"
  exit 0
fi
# STAGE_CHECK_ONLY=1 asks only whether the stage is current, for a check that reads its outputs
if [ -n "${STAGE_CHECK_ONLY:-}" ]; then
  echo "$(basename "$level_dir") $stage: stale, its inputs or settings changed since its outputs were made" >&2
  exit 1
fi

rm -f "$stamp"
# A stage with a time-out (TIMEOUT_STAGE, in seconds, e.g. TIMEOUT_ROUTE) fails once it runs longer. The time-out
# is no input of the digest, since a stage that ends within it gives the same result.
limit_name=TIMEOUT_$(echo "$stage" | tr '[:lower:]' '[:upper:]')
limit=${!limit_name-}
echo "$stage: running, log in $log${limit:+, time-out $limit s}"
start=$(date +%s)
status=0
if [ -n "$limit" ]; then
  timeout --kill-after=60 "$limit" "$@" > "$log" 2>&1 || status=$?
else
  "$@" > "$log" 2>&1 || status=$?
fi
if [ $status -ne 0 ]; then
  tail -n 30 "$log" >&2
  if [ -n "$limit" ] && { [ $status -eq 124 ] || [ $status -eq 137 ]; }; then
    echo "$stage: timed out after $limit s ($limit_name), see $log" >&2
  else
    echo "$stage: failed, see $log" >&2
  fi
  exit 1
fi
for output in $outputs; do
  [ -f "$output" ] || { echo "$stage: did not write $output" >&2; exit 1; }
done
echo "$digest" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
