#!/bin/sh
# Bad input for scripts/views.sh: an M9 shape outside the supply pins, which the LEF abstract would leave open
# Usage: tests/cases/views_m9_shape.sh DATABASE RESULTS FOLDER

cd "$(dirname "$0")/../.." || exit 2
if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE RESULTS FOLDER" >&2
  exit 2
fi
folder=$3
rm -rf "$folder" && mkdir -p "$folder" || exit 2

VIEWS_BASE_DB=$1 VIEWS_BAD_DB=$folder/m9_shape.odb \
  openroad -exit -no_splash tests/cases/views_m9_shape.tcl >"$folder/case.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$folder/m9_shape.odb" ]; then
  cat "$folder/case.log"
  echo "bad input not built"
  exit 2
fi
grep "^VDD M9 shape added" "$folder/case.log"

exec tests/cases/expect_failure.sh \
  -e "^VIEWS FAIL layout: net VDD has an M9 shape outside the supply pins, so M9 can't be left open\$" \
  -e '^VIEWS FAIL: layout ended with code 1' \
  -- scripts/views.sh "$folder/m9_shape.odb" "$2" constraints/func.sdc constraints/shift.sdc "$folder/views"
