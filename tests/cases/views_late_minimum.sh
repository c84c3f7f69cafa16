#!/bin/sh
# Bad input for the models' read-back: a min library whose clock-to-output arc on one port is 5 ps late
# Usage: tests/cases/views_late_minimum.sh VIEWS FOLDER

cd "$(dirname "$0")/../.." || exit 2
if [ $# -ne 2 ]; then
  echo "usage: $0 VIEWS FOLDER" >&2
  exit 2
fi
views=$1
folder=$2
stem=func_ff
readback=$views/readback
for file in "$views/tsu_$stem.lib" "$views/tsu_${stem}_min.lib" "$readback/tsu_context.v" \
  "$readback/context_$stem.sdc" "$readback/flat_$stem.txt"; do
  if [ ! -f "$file" ]; then
    echo "bad input not built: $file is missing (run make views first)"
    exit 2
  fi
done
rm -rf "$folder" && mkdir -p "$folder" || exit 2

# The earliest core_clk output in flat timing, whose arc is moved 5 ps later
port=$(awk '$1 == "BOUNDARY" && $2 == "flat" && $3 == "core_clk" && $4 == "output" && $5 == "min" { print $7 }' \
  "$readback/flat_$stem.txt")
if [ -z "$port" ] || [ "$port" = "-" ]; then
  echo "bad input not built: $readback/flat_$stem.txt names no earliest core_clk output"
  exit 2
fi
awk -v pin="pin(\"$port\")" -v report="$folder/moved.txt" '
  /^[ \t]*pin\(/ { inside = index($0, pin) > 0 }
  inside && /^[ \t]*cell_(rise|fall)\(/ { table = 1 }
  table && /^[ \t]*values\("/ {
    start = index($0, "\"")
    finish = length($0) - index(reverse($0), "\"") + 1
    count = split(substr($0, start + 1, finish - start - 1), values, ",")
    line = substr($0, 1, start)
    for (i = 1; i <= count; i++) {
      line = line sprintf("%s%.5f", i > 1 ? "," : "", values[i] + 5)
    }
    $0 = line substr($0, finish)
    table = 0
    moved++
  }
  { print }
  function reverse(text,   result, i) {
    result = ""
    for (i = length(text); i > 0; i--) {
      result = result substr(text, i, 1)
    }
    return result
  }
  END { print moved + 0 > report }' "$views/tsu_${stem}_min.lib" >"$folder/tsu_${stem}_min.lib" || exit 2
if [ "$(cat "$folder/moved.txt")" -eq 0 ]; then
  echo "bad input not built: tsu_${stem}_min.lib has no clock-to-output table on $port"
  exit 2
fi
echo "tsu_${stem}_min.lib: $(cat "$folder/moved.txt") clock-to-output tables of $port moved 5 ps later"

expected=$(printf '%s' "$port" | sed 's/[].[*^$\\]/\\&/g')
exec tests/cases/expect_failure.sh \
  -e "^VIEWS FAIL model read-back: func/FF output min $expected: (4\\.9[5-9]|5\\.0[0-5]) ps later than flat timing" \
  -- env VIEWS_MODEL="$views/tsu_$stem.lib" VIEWS_MIN_MODEL="$folder/tsu_${stem}_min.lib" \
  VIEWS_WRAPPER="$readback/tsu_context.v" VIEWS_CONTEXT="$readback/context_$stem.sdc" \
  VIEWS_FLAT="$readback/flat_$stem.txt" VIEWS_LABEL=func/FF sta -exit -no_splash flow/views/read_model.tcl
