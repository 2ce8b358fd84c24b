#!/usr/bin/env bash
# Content-stamped flow stage
#
# Usage: stage.sh NAME INPUT... -- COMMAND...
# The stage reruns when the content of an input (a file, or every file in a
# folder) or the command changes, and is skipped otherwise. Dates are not
# read, because a checkout sets them all anew. A stage's stamp can be the
# input of the next, so a change reruns everything after it.
set -euo pipefail

name=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage: $name: no command after --" >&2
  exit 2
fi
shift

stamps=${STAGE_STAMPS:-build/stamps}
mkdir -p "$stamps"

# Hash the command and the inputs' content
key=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [[ -d $input ]]; then
        find "$input" -type f -print0 | sort -z | xargs -0 sha256sum
      elif [[ -f $input ]]; then
        sha256sum "$input"
      else
        echo "stage: $name: input $input is missing" >&2
        exit 2
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamps/$name && $(cat "$stamps/$name") == "$key" ]]; then
  echo "stage: $name is up to date"
  exit 0
fi

echo "stage: $name runs"
rm -f "$stamps/$name"
"$@"
echo "$key" >"$stamps/$name"
echo "stage: $name done"
