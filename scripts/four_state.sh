#!/bin/bash
# Four-state reset check of tsu on Icarus, on the RTL or with --netlist FILE on a synthesized netlist
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "FOUR STATE FAIL"
  exit 1
}

netlist=""
if [ $# -gt 0 ]; then
  [ $# -eq 2 ] && [ "$1" = --netlist ] || fail "usage: $0 [--netlist FILE]"
  netlist=$2
fi

build=build/fourstate
[ -n "$netlist" ] && build=build/fourstate_netlist
start=$(date +%s.%N)
rm -rf $build
mkdir -p $build

# Tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool: $tool"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"
models="tests/unit/icg_model.sv tests/unit/fakeram_model.sv"
options=""
for file in $rtl $models scripts/four_state_tb.sv scripts/four_state_unknowns.py; do
  [ -f $file ] || fail "missing file: $file"
done

# Netlist mode: the kit's cell models, which exist for RVT only, are copied with the LVT and
# SLVT names. The clock gate is the kit's ICG, so the behavioural one is left out.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist: $netlist"
  [ -f tests/cases/four_state_ready_hold.py ] || fail "missing file: tests/cases/four_state_ready_hold.py"
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  cells=$(ls $kit/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
  [ $(echo "$cells" | grep -c .) -eq 5 ] || fail "expected five RVT cell model files in $kit"
  mkdir -p $build/cells
  for file in $cells; do
    for threshold in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" $file > $build/cells/$(basename $file .v)_$threshold.v \
        || fail "cannot copy $file"
    done
  done
  models="tests/unit/fakeram_model.sv $cells $(ls $build/cells/*.v)"
  options="-DNETLIST"
fi

# Netlist flops that the testbench forces or watches, by the names Yosys gave them
probes() {
  local netlist=$1 folder=$2
  local probe instance
  mkdir -p $folder
  : > $folder/four_state_netlist.svh
  for probe in "CORE_DELAY_0:core_reset.delay_stage[0]" "CORE_DELAY_1:core_reset.delay_stage[1]" \
               "RING_DELAY_0:ring_reset.delay_stage[0]" "RING_DELAY_1:ring_reset.delay_stage[1]" \
               ARMED:config_node.start_handshake.armed \
               SNAPSHOT_VALID:config_node.status_handshake.snapshot_valid; do
    instance=$(grep -F " \\${probe#*:}\$_" $netlist | awk '$1 ~ /^DFF/ {print $2}')
    if [ $(echo "$instance" | grep -c .) -ne 1 ]; then
      echo "flop ${probe#*:} not found exactly once in $netlist"
      return 2
    fi
    echo "\`define ${probe%%:*} $instance " >> $folder/four_state_netlist.svh
  done
}

# Reset scenarios: pins low from time 0 with the reset synchronizers' distribution stages
# at X, 00 or 11, or pins high until 40.2 ns with the clocks running
scenarios="power_up:+reset_at=0 power_up_00:+sync_start=00 power_up_11:+sync_start=11 late_reset:+reset_at=40.2"

# Compile one variant and run every scenario. Arguments: variant name, then its RTL files or netlist.
# Status 0 all pass, 1 some scenario fails, 2 no verdict (compile error, crash or time-out).
run() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p $folder
  iverilog -g2012 $options -I $folder -s four_state_tb -o $folder/sim.vvp $models "$@" scripts/four_state_tb.sv \
    > $folder/compile.log 2>&1 || { grep -v "sorry: constant selects" $folder/compile.log | head -20; return 2; }
  local result=0
  local scenario
  for scenario in $scenarios; do
    local log=$folder/${scenario%%:*}.log
    local dump=""
    [ $name = design ] && dump=+vcd=$folder/${scenario%%:*}.vcd
    timeout 60 vvp -n $folder/sim.vvp ${scenario#*:} $dump > $log 2>&1 \
      || { tail -5 $log; return 2; }
    if grep -q "^FOUR STATE FAIL" $log; then
      result=1
    elif ! grep -q "^FOUR STATE PASS$" $log; then
      return 2
    fi
  done
  return $result
}

# Design as written
if [ -n "$netlist" ]; then
  probes $netlist $build/design && run design $netlist
else
  run design $rtl
fi
design_status=$?
for scenario in $scenarios; do
  log=$build/design/${scenario%%:*}.log
  echo "== ${scenario%%:*}"
  [ -f $log ] || continue
  sed -n '/^core_rst_n low/,/^FOUR STATE/p' $log | grep -v "^VCD info"
  grep "^ERROR" $log | head -5
  release=$(sed -n 's/^core_rst_n low [0-9.]* to \([0-9.]*\) ns.*/\1/p' $log)
  vcd=$build/design/${scenario%%:*}.vcd
  if [ -f $vcd ] && [ -n "$release" ]; then
    python3 scripts/four_state_unknowns.py $vcd $release ${vcd%.vcd}.unknowns $netlist || design_status=2
  fi
done

# A bad variant must fail on its port in at least one scenario. Arguments: variant name,
# status of its run, port.
caught() {
  local name=$1 status=$2 port=$3
  local caught=0
  local scenario
  for scenario in $scenarios; do
    local line
    [ -f $build/$name/${scenario%%:*}.log ] || continue
    line=$(grep "^$port " $build/$name/${scenario%%:*}.log)
    echo "$name, ${scenario%%:*}: $line"
    echo "$line" | grep -q "FAIL$" && caught=1
  done
  if [ $status -eq 1 ] && [ $caught -eq 1 ]; then
    echo "$name: FOUR STATE FAIL as expected"
    return 0
  fi
  echo "$name: expected FOUR STATE FAIL on $port, got status $status"
  return 1
}

# Broken copies: each drops the reset of one port flop. Arguments: variant name, RTL file,
# flop, port that must fail.
broken() {
  local name=$1 file=$2 flop=$3 port=$4
  local copy=$build/$name/$(basename $file)
  mkdir -p $build/$name
  {
    echo "// Generated by scripts/four_state.sh from $file with the reset of $flop removed"
    sed "/^ *$flop <= 1'b0;$/d" $file
  } > $copy
  if [ $(diff $file $copy | grep -c "^<") -ne 1 ]; then
    echo "$name: the reset line of $flop was not found exactly once in $file"
    return 1
  fi
  run $name $(echo "$rtl" | sed "s|$file|$copy|")
  caught $name $? $port
}

# Bad netlist: the fac_ready flop holds its value through core reset
ready_hold() {
  local copy=$build/ready_hold/synth.v
  mkdir -p $build/ready_hold
  python3 tests/cases/four_state_ready_hold.py $netlist $copy || return 1
  probes $copy $build/ready_hold || return 1
  run ready_hold $copy
  caught ready_hold $? fac_ready
}

broken_status=0
if [ -n "$netlist" ]; then
  echo "== bad netlist"
  ready_hold || broken_status=1
else
  echo "== broken copies"
  broken no_vout_valid_reset rtl/tsu_vout_buffer.sv head_valid_q vout_valid || broken_status=1
  broken no_ready_reset rtl/tsu_skid.sv ready_q fac_ready || broken_status=1
fi

end=$(date +%s.%N)
echo "run time $(python3 -c "print(f'{$end - $start:.1f}')") s"

[ $design_status -eq 0 ] || fail "design run: status $design_status"
[ $broken_status -eq 0 ] || fail "a bad input was not caught"
echo "FOUR STATE PASS"
