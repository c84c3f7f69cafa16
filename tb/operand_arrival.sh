#!/bin/sh
# Operand arrival check: every run of the bench under tsu_tb_operand_arrival, on rtl/ or on the RTL folder given.
# Exit 1 when a run fails, 2 when the check cannot run or a run gives no summary.
cd "$(dirname "$0")/.." || exit 2

rtl=${1:-rtl}
build=${2:-build/operand_arrival}
mkdir -p $build || { echo "operand arrival: cannot run: no build folder $build"; exit 2; }
command -v verilator > /dev/null || { echo "operand arrival: cannot run: verilator not found"; exit 2; }
ls $rtl/tsu*.sv > /dev/null 2>&1 || { echo "operand arrival: cannot run: no RTL in $rtl"; exit 2; }

bench="tb/tsu_tb_pkg.sv tb/tsu_tb_stream_source.sv tb/tsu_tb_vector_sink.sv tb/tsu_tb_ring_master.sv
  tb/tsu_tb_reset_window.sv tb/tsu_tb_pass_through_check.sv tb/tsu_tb.sv tb/tsu_tb_operand_arrival.sv"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tsu_tb_operand_arrival --Mdir $build/obj \
  tests/unit/icg_model.sv tests/unit/fakeram_model.sv $(ls $rtl/tsu*.sv) $bench > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; echo "operand arrival: cannot run: build failed"; exit 2; }

# The runs of the sign-off bench, as design.json lists them
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $build/runs.txt \
  || { echo "operand arrival: cannot run: no bench runs in design.json"; exit 2; }
[ -s $build/runs.txt ] || { echo "operand arrival: cannot run: no bench runs in design.json"; exit 2; }

# Summary line of one run: counts, worst and histogram for conflict-free and conflicted operands
number='[0-9]+'
histogram='\[([0-9]+:[0-9]+( [0-9]+:[0-9]+)*)?\]'
summary="^operand arrival: free $number worst $number $histogram conflicted $number worst $number $histogram held $number late $number limit 6\$"

bin_total() {
  echo "$1" | tr ' ' '\n' | awk -F: '{ total += $2 } END { print total + 0 }'
}

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_.')
  timeout 900 $build/obj/Vtsu_tb_operand_arrival $run +period_ns=1 > $build/$name.log 2>&1
  code=$?
  line=$(grep "^operand arrival: free" $build/$name.log)
  echo "$name: $line"

  if [ $code -ge 124 ] || [ $(printf '%s' "$line" | grep -c "") -ne 1 ] || ! echo "$line" | grep -q -E "$summary"; then
    [ $code -ge 124 ] && echo "$name: timed out or crashed (exit $code)"
    echo "$name: FAIL, no summary line"
    [ $status -eq 2 ] || status=2
    continue
  fi

  # The histograms must add up to their counts, and the conflict-free worst must be within the limit
  set -- $(echo "$line" | sed -E 's/^operand arrival: free ([0-9]+) worst ([0-9]+) .* conflicted ([0-9]+) worst .*/\1 \2 \3/')
  free_bins=$(echo "$line" | sed -E 's/^[^[]*\[([^]]*)\].*/\1/')
  conflict_bins=$(echo "$line" | sed -E 's/^[^[]*\[[^]]*\][^[]*\[([^]]*)\].*/\1/')
  verdict=ok
  [ $(bin_total "$free_bins") -eq $1 ] && [ $(bin_total "$conflict_bins") -eq $3 ] || verdict="histograms do not add up"
  [ $2 -le 6 ] || verdict="conflict-free worst $2 over the limit of 6"

  if grep -q "^BENCH PASS" $build/$name.log && ! grep -q -E "^ERROR|^BENCH FAIL|^%Error" $build/$name.log \
     && [ "$verdict" = ok ]; then
    echo "$name: pass"
  else
    grep -m 5 -E "^ERROR|^%Error" $build/$name.log | sed "s/^/$name: /"
    [ "$verdict" = ok ] || echo "$name: $verdict"
    echo "$name: FAIL"
    [ $status -eq 2 ] || status=1
  fi
done < $build/runs.txt
exit $status
