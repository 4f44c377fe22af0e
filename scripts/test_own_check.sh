#!/usr/bin/env bash
# Own check runner test

# Run own_check.sh on stand-in checks in a scratch project, and compare each result with the one expected
set -u
runner=$(cd "$(dirname "$0")" && pwd)/own_check.sh
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/signoff"
printf 'listed\tstand-in miss\n' > "$scratch/signoff/pending"
cd "$scratch"
failures=0

# Expect one result for a key and a command
expect() {
  local want=$1 key=$2
  shift 2
  rm -f results.tsv
  OWN_CHECK_RESULTS=results.tsv "$runner" "$key" "$@" > output.txt 2>&1
  local got
  got=$(cut -f2 results.tsv 2>/dev/null)
  if [ "$got" = "$want" ]; then
    echo "test: $key, $*: $got as expected"
  else
    echo "test: $key, $*: WRONG, got '${got:-no result}', want $want"
    sed 's/^/  /' output.txt
    failures=$((failures + 1))
  fi
}

# List the cases
miss='echo "3 pins over" >> "$OWN_CHECK_MISSES"'
expect passed listed true
expect passed unlisted true
expect FAILED listed false
expect FAILED unlisted false
expect open listed sh -c "$miss"
expect FAILED unlisted sh -c "$miss"
expect FAILED listed sh -c "$miss; exit 1"
expect FAILED listed sh -c 'exit 3'
expect FAILED list sh -c "$miss"
expect FAILED listed sh -c 'kill -9 $$'

if [ "$failures" -gt 0 ]; then
  echo "test: FAILED, $failures case(s) wrong"
  exit 1
fi
echo "test: every own check runner case as expected"
