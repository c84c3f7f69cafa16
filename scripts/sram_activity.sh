#!/bin/bash
# SRAM activity of the workload run: the locked testbench with scripts/sram_activity.sv bound into tsu
# Usage: scripts/sram_activity.sh [--cases FOLDER] [--test NAME] [BUILD_FOLDER]
set -u
cd "$(dirname "$0")/.." || exit 2

fail() {
  echo "FAIL sram activity: $1"
  exit 1
}

cases=tests/cases
test=workload
build=build/sram_activity
while [ $# -gt 0 ]; do
  case $1 in
    --cases) [ $# -ge 2 ] || fail "usage: $0 [--cases FOLDER] [--test NAME] [BUILD_FOLDER]"; cases=$2; shift 2 ;;
    --test) [ $# -ge 2 ] || fail "usage: $0 [--cases FOLDER] [--test NAME] [BUILD_FOLDER]"; test=$2; shift 2 ;;
    -*) fail "usage: $0 [--cases FOLDER] [--test NAME] [BUILD_FOLDER]" ;;
    *) build=$1; shift ;;
  esac
done

# Tools and sources
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done
[ -d "$cases" ] || fail "no case folder $cases"
cases=$(cd "$cases" && pwd)

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench list from design.json"
for file in $rtl $bench tests/unit/fakeram_model.sv tests/unit/icg_model.sv scripts/sram_activity.sv; do
  [ -f $file ] || fail "missing file: $file"
done

# Build. The kit's own fakeram_256x64.v ORs every write into the old word, which a memory
# that starts unknown turns into wrong results, so the project's behavioural model is used.
mkdir -p $build || fail "cannot make $build"
build=$(cd "$build" && pwd)
verilator --binary --timing --timescale 1ns/1ps -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module tsu_tb --Mdir $build/obj \
  tests/unit/fakeram_model.sv tests/unit/icg_model.sv $rtl $bench scripts/sram_activity.sv > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; fail "build failed (see $build/build.log)"; }

# The testbench reads tests/cases from its working folder
run=$build/run
rm -rf $run
mkdir -p $run/tests || fail "cannot make $run"
ln -s "$cases" $run/tests/cases
log=$build/$test.log
(cd $run && timeout 300 $build/obj/Vtsu_tb +verilator+seed+1 +test=$test +period_ns=1) > $log 2>&1
code=$?
grep -E "^(SRAM ACTIVITY|FIGURE|FAIL|ERROR|BENCH)" $log

# Verdict
[ $code -lt 124 ] || fail "the simulation timed out or crashed (exit $code)"
grep -q "^BENCH PASS" $log || fail "the testbench did not pass (see $log)"
grep -q "^SRAM ACTIVITY END errors 0$" $log || fail "the counters did not close (see $log)"
! grep -q -E "^FAIL|^ERROR|^%Error" $log || fail "see $log"
echo "SRAM ACTIVITY PASS"
