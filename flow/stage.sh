#!/bin/bash
# Runs one flow stage unless the content of its inputs, and the command
# itself, are unchanged since its last successful run.
#   flow/stage.sh STAMP LOG INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stage $(basename "$stamp"): missing input $input" >&2
    exit 1
  fi
done

hash=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; env | grep -E '^(DESIGN|CORNER|SYNTH_FILES)=' | sort; } | sha256sum | cut -d' ' -f1)
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$(basename "$stamp") is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
echo "running $(basename "$stamp"), log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "$(basename "$stamp") failed, see $log" >&2
  exit 1
fi
echo "$(basename "$stamp") done in $(( $(date +%s) - start )) s"
echo "$hash" > "$stamp"
