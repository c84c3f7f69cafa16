#!/bin/sh
# Bad input for scripts/views.sh: a sequential library whose clock gate fall arc has no condition left to remove
# Usage: tests/cases/views_library_condition.sh DATABASE RESULTS FOLDER

cd "$(dirname "$0")/../.." || exit 2
if [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE RESULTS FOLDER" >&2
  exit 2
fi
folder=$3
rm -rf "$folder" && mkdir -p "$folder/lib" || exit 2
folder=$(cd "$folder" && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
stripped=asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib

# The platform's libraries, one of them already without the condition.
# The platform takes LIB_DIR from the environment, so views.sh reads this folder.
for file in "$platform_libs"/*; do
  ln -s "$file" "$folder/lib/"
done
rm -f "$folder/lib/$stripped"
awk -v report="$folder/dropped.txt" '
  /timing_type : combinational_fall;/ { print; fall = 1; next }
  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next }
  { fall = 0; print }
  END { print dropped + 0 > report }' "$platform_libs/$stripped" >"$folder/lib/$stripped" || exit 2
if [ "$(cat "$folder/dropped.txt")" -eq 0 ]; then
  echo "bad input not built: $platform_libs/$stripped has no ICG fall-arc condition to remove"
  exit 2
fi
echo "$stripped: $(cat "$folder/dropped.txt") ICG fall-arc conditions removed"

expected=$(printf '%s' "$folder/lib/$stripped" | sed 's/[].[*^$\\]/\\&/g')
LIB_DIR=$folder/lib exec tests/cases/expect_failure.sh \
  -e "^VIEWS FAIL: no ICG fall-arc condition found in $expected\$" \
  -- scripts/views.sh "$1" "$2" constraints/func.sdc constraints/shift.sdc "$folder/views"
