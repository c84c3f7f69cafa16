#!/bin/sh
# Window-entry clock-gate check: every run of the bench under tsu_tb_window_gates, on rtl/ or on the RTL folder given.
# Exit 1 when a run fails, 2 when the check cannot run.
cd "$(dirname "$0")/.." || exit 2

rtl=${1:-rtl}
build=${2:-build/window_gates}
mkdir -p $build || exit 2

bench="tb/tsu_tb_pkg.sv tb/tsu_tb_stream_source.sv tb/tsu_tb_vector_sink.sv tb/tsu_tb_ring_master.sv
  tb/tsu_tb_reset_window.sv tb/tsu_tb_pass_through_check.sv tb/tsu_tb.sv tb/tsu_tb_window_gates.sv"
verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tsu_tb_window_gates --Mdir $build/obj \
  tests/unit/icg_model.sv tests/unit/fakeram_model.sv $(ls $rtl/tsu*.sv) $bench > $build/build.log 2>&1 \
  || { tail -20 $build/build.log; exit 2; }

# The runs of the sign-off bench, as design.json lists them
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $build/runs.txt \
  || exit 2

status=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_.')
  $build/obj/Vtsu_tb_window_gates $run +period_ns=1 > $build/$name.log 2>&1
  grep "^window gates" $build/$name.log | sed "s/^/$name: /"
  if grep -q "^BENCH PASS" $build/$name.log && ! grep -q -E "^ERROR|^BENCH FAIL|^%Error" $build/$name.log; then
    echo "$name: pass"
  else
    grep -m 5 -E "^ERROR|^%Error" $build/$name.log | sed "s/^/$name: /"
    echo "$name: FAIL"
    status=1
  fi
done < $build/runs.txt
exit $status
