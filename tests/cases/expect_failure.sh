#!/bin/sh
# Passes only when a check fails on its bad input, with the expected lines
# Usage: tests/cases/expect_failure.sh -e REGEX [-e REGEX]... [-v REGEX]... [-t SECONDS] -- COMMAND [ARGUMENT]...

usage() {
  echo "usage: $0 -e REGEX [-e REGEX]... [-v REGEX]... [-t SECONDS] -- COMMAND [ARGUMENT]..." >&2
  exit 2
}

# Patterns are kept one a line, so they may hold spaces
wanted=""
unwanted=""
limit=${EXPECT_TIMEOUT:-3600}
while [ $# -gt 0 ]; do
  case $1 in
    -e) [ $# -ge 2 ] || usage; wanted="$wanted$2
"; shift 2 ;;
    -v) [ $# -ge 2 ] || usage; unwanted="$unwanted$2
"; shift 2 ;;
    -t) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    --) shift; break ;;
    *) usage ;;
  esac
done
[ -n "$wanted" ] && [ $# -gt 0 ] || usage

log=$(mktemp) || exit 2
trap 'rm -f "$log"' EXIT
echo "bad input: $*"
timeout "$limit" "$@" >"$log" 2>&1
code=$?
cat "$log"

# Verdict
# A timeout (124), a command that can't run (126, 127) or a signal (128 and
# up) is a failure for the wrong reason, whatever the output holds.
missed() {
  echo "BAD INPUT NOT CAUGHT: $*"
  exit 1
}
[ $code -ne 0 ] || missed "the check passed (exit 0)"
[ $code -ne 124 ] || missed "the check timed out after $limit s"
[ $code -lt 124 ] || missed "the check could not run or crashed (exit $code)"

found=""
missing=""
unexpected=""
newline='
'
saved=$IFS
IFS=$newline
set -f
for pattern in $wanted; do
  line=$(grep -E -m 1 -e "$pattern" "$log")
  if [ -n "$line" ]; then
    found="$found  $line$newline"
  else
    missing="$missing '$pattern'"
  fi
done
for pattern in $unwanted; do
  line=$(grep -E -m 1 -e "$pattern" "$log")
  [ -z "$line" ] || unexpected="$unexpected '$line'"
done
IFS=$saved
set +f

[ -z "$missing" ] || missed "the check failed (exit $code) but printed no line matching$missing"
[ -z "$unexpected" ] || missed "the check failed (exit $code) but also printed$unexpected"
echo "BAD INPUT CAUGHT (exit $code):"
printf '%s' "$found"
