#!/bin/sh
# Bad input for tb/operand_arrival.sh: a copy of the RTL whose bank read words reach the slots one cycle late
cd "$(dirname "$0")/../.." || exit 2
build=${1:-build/operand_late_broadcast}
rm -rf $build/rtl $build/*.log && mkdir -p $build && cp -r rtl $build/rtl \
  && patch -s -p1 -d $build < tests/cases/operand_late_broadcast.patch || exit 2

# Caught only when the check exits 1 on a late conflict-free operand and on nothing else
tb/operand_arrival.sh $build/rtl $build > $build/check.txt 2>&1
code=$?
cat $build/check.txt
late=$(grep -m 1 -E "^[^ ]+: ERROR [0-9]+ ps: operand arrival: conflict-free operand in entry [0-9] slot [0-7] arrived [0-9]+ cycles after its beat at edge [0-9]+, limit 6$" $build/check.txt)
other=$(grep -h -E "^ERROR" $build/test.*.log 2>/dev/null | grep -v -m 1 "operand arrival:")
broken=$(grep -m 1 -E "cannot run|no summary line|timed out or crashed|do not add up" $build/check.txt)
if [ $code -eq 1 ] && [ -n "$late" ] && [ -z "$other" ] && [ -z "$broken" ]; then
  echo "BAD INPUT CAUGHT: $late"
  exit 0
fi
echo "BAD INPUT NOT CAUGHT (exit $code)${other:+, other error: $other}${broken:+, $broken}"
exit 1
