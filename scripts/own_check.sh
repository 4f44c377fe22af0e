#!/usr/bin/env bash
# Own check runner

# Run one check of the final layout, and record passed, open or FAILED under its key.
# A check may excuse only the target miss that it names. With OWN_CHECK_MISSES set, a run whose one fault
# is that miss writes a line to the file and exits 0. Any other fault exits non-zero and fails the key,
# whatever signoff/pending says. A miss counts as open only where signoff/pending lists the key.
# With OWN_CHECK_RESULTS set, the result and the time taken are appended there for the summary.
key=$1
shift
echo "check: $key"
SECONDS=0
misses=$(mktemp)
trap 'rm -f "$misses"' EXIT
if OWN_CHECK_MISSES=$misses "$@"; then
  if [ ! -s "$misses" ]; then
    result=passed
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    result=open
  else
    result=FAILED
  fi
else
  result=FAILED
fi
sed "s/^/check: $key target missed, /" "$misses"
if [ -n "${OWN_CHECK_RESULTS:-}" ]; then
  printf '%s\t%s\t%d\n' "$key" "$result" "$SECONDS" >> "$OWN_CHECK_RESULTS"
fi
case $result in
  passed) echo "check: $key passed" ;;
  open) echo "check: $key missed its target, open in signoff/pending" ;;
  *) echo "check: $key FAILED"; exit 1 ;;
esac
