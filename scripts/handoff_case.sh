#!/usr/bin/env bash
# Runs one hand-off check on a bad case from tests/cases/handoff, which must fail with its expected message.
# Usage: handoff_case.sh CASE, with HANDOFF_DIR, HANDOFF_BUILD and OWN_WORK in the environment
set -uo pipefail

case_file=$1
here=$(cd "$(dirname "$0")" && pwd)
CASES=$(cd "$(dirname "$case_file")" && pwd)
export CASES
name=$(basename "$case_file" .case)

setting() {
  local value
  value=$(sed -n "s/^$1 = //p" "$case_file")
  eval "echo \"$value\""
}

echo "case $name"
check=$(setting check)
expect=$(sed -n 's/^expect = //p' "$case_file")
export HANDOFF_SUBSTITUTE
HANDOFF_SUBSTITUTE=$(setting substitute)
mkdir -p "$OWN_WORK/$name"

case $check in
  readback)
    HANDOFF_PARTS=$(setting parts) HANDOFF_LEVELS=$(setting levels) HANDOFF_CORNERS=$(setting corners) \
      OWN_WORK=$OWN_WORK/$name "$here/own_case.sh" handoff_readback "$here/handoff_readback.tcl" "$expect"
    ;;
  manifest)
    output=$(python3 "$here/handoff.py" manifest --build "$HANDOFF_BUILD" --out "$HANDOFF_DIR" \
      --work "$OWN_WORK/$name" --manifest "$OWN_WORK/$name/MANIFEST.tsv" 2>&1)
    status=$?
    if [ "$status" -eq 0 ]; then
      echo "FAIL case $name passed the manifest"
      exit 1
    fi
    if ! grep -q -- "$expect" <<< "$output"; then
      echo "$output"
      echo "FAIL case $name failed without: $expect"
      exit 1
    fi
    grep -- "$expect" <<< "$output" | head -n 3
    echo "PASS case $name rejected"
    ;;
  *)
    echo "FAIL case $name has no check"
    exit 1
    ;;
esac
