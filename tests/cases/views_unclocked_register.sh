#!/bin/sh
# Bad input for scripts/views.sh: a register whose clock pin is tied to a constant, so it gets no clock arrival
# Usage: tests/cases/views_unclocked_register.sh DATABASE RESULTS FOLDER

cd "$(dirname "$0")/../.." || exit 2
if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE RESULTS FOLDER" >&2
  exit 2
fi
folder=$3
rm -rf "$folder" && mkdir -p "$folder" || exit 2

VIEWS_BASE_DB=$1 VIEWS_BAD_DB=$folder/unclocked.odb VIEWS_PIN_FILE=$folder/pin.txt \
  openroad -exit -no_splash tests/cases/views_unclocked_register.tcl >"$folder/case.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$folder/pin.txt" ]; then
  cat "$folder/case.log"
  echo "bad input not built"
  exit 2
fi
pin=$(sed 's/[.$]/\\&/g' "$folder/pin.txt")

# The functional constraints are the first session that times the clocks
exec tests/cases/expect_failure.sh \
  -e "^VIEWS FAIL constraints: 1 register clock pins get no clock arrival in func, for example $pin\$" \
  -e '^VIEWS FAIL: constraints_func ended with code 1' \
  -- scripts/views.sh "$folder/unclocked.odb" "$2" constraints/func.sdc constraints/shift.sdc "$folder/views"
