#!/usr/bin/env bash
# Runs one flow stage of one level unless the content of its inputs is unchanged since its last run.
# usage: scripts/stage.sh LEVEL STAGE OUTPUT -- COMMAND... ; the inputs are listed in STAGE_INPUTS
set -euo pipefail

level=$1
stage=$2
output=$3
shift 4

build=build/$level
mkdir -p "$build/logs" "$build/stamps"
stamp=$build/stamps/$stage.sum

# INPUT DIGEST
# Every input file's content, and the digest of the stage before, decide whether the stage runs again.
digest=$(
  for input in $STAGE_INPUTS; do
    if [ ! -e "$input" ]; then
      echo "stage $level/$stage: missing input $input" >&2
      exit 1
    fi
    sha256sum "$input"
  done | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $level/$stage: inputs unchanged, kept $output"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "stage $level/$stage: running"
if ! "$@" > "$build/logs/$stage.out" 2>&1; then
  echo "stage $level/$stage: FAILED after $(( $(date +%s) - start )) s; last lines of $build/logs/$stage.out:"
  tail -25 "$build/logs/$stage.out"
  exit 1
fi
[ -e "$output" ] || { echo "stage $level/$stage: no $output written"; exit 1; }
echo "$digest" > "$stamp"
echo "stage $level/$stage: done in $(( $(date +%s) - start )) s"
