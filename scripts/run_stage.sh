#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_stage.sh
# Runs a flow stage when its inputs' content changed
# ----------------------------------------------------------------------------
#
# Usage: run_stage.sh STAMP_DIR STAGE PREVIOUS "INPUT FILES" OUTPUT -- COMMAND...
#
# The stage's key is a hash of its input files' names and contents, of the
# previous stage's key and of STAGE_SETTINGS (settings given on make's command
# line). The command runs when the key differs from the one
# stored after the stage last passed, or when the output is missing. File
# dates are ignored, because a fresh checkout gives every file a new date.

set -euo pipefail

stamp_dir=$1
stage=$2
previous=$3
inputs=$4
output=$5
shift 5
if [ "${1:-}" != "--" ]; then
  echo "run_stage.sh: expected -- before the command" >&2
  exit 2
fi
shift

mkdir -p "$stamp_dir"

# Key of the inputs
key_input() {
  if [ -n "$previous" ]; then
    if [ ! -f "$stamp_dir/$previous.key" ]; then
      echo "run_stage.sh: stage $previous has not passed" >&2
      exit 1
    fi
    echo "previous $previous $(cat "$stamp_dir/$previous.key")"
  fi
  echo "settings ${STAGE_SETTINGS:-}"
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "run_stage.sh: missing input $file" >&2
      exit 1
    fi
    echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
  done
}
key=$(key_input | sha256sum | cut -d' ' -f1)

if [ -f "$stamp_dir/$stage.key" ] && [ "$(cat "$stamp_dir/$stage.key")" = "$key" ] && [ -e "$output" ]; then
  echo "Stage $stage is up to date"
  exit 0
fi

rm -f "$stamp_dir/$stage.key" "$output"
start=$(date +%s)
"$@"
if [ ! -e "$output" ]; then
  echo "run_stage.sh: stage $stage wrote no $output" >&2
  exit 1
fi
echo "$key" > "$stamp_dir/$stage.key"
echo "Stage $stage done in $(( $(date +%s) - start )) s"
