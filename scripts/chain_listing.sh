#!/usr/bin/env bash
# Compare a build's scan chain listing with the released one below their
# header lines, which name the database, its commit and the flow report.
set -euo pipefail
released=$1
listing=$2
for file in "$released" "$listing"; do
  [ -s "$file" ] || { echo "CHAIN FAIL: $file is missing or empty"; exit 1; }
  grep -q '^chain 0:' "$file" || { echo "CHAIN FAIL: $file has no chain summary"; exit 1; }
done

if ! diff <(tail -n +5 "$released") <(tail -n +5 "$listing") > /dev/null; then
  echo "CHAIN FAIL: $listing differs from $released below the header"
  diff <(tail -n +5 "$released") <(tail -n +5 "$listing") | head -10
  exit 1
fi
echo "CHAIN PASS: $listing equals $released below the header"
