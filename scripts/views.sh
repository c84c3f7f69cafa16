#!/bin/sh
# Hand-off views from the final database, each read back once
# Usage: scripts/views.sh DATABASE RESULTS FUNC_SDC SHIFT_SDC OUT

root=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
python=${PYTHON_EXE:-python3}
limit=${VIEWS_TIMEOUT:-1800}

if [ $# -ne 5 ]; then
  echo "usage: $0 DATABASE RESULTS FUNC_SDC SHIFT_SDC OUT" >&2
  exit 2
fi
database=$1
results=$2
func_sdc=$3
shift_sdc=$4
out=$5
views="$root/flow/views"

fail() {
  echo "VIEWS FAIL: $*"
  exit 1
}

for file in "$database" "$results/6_final.gds" "$results/6_final.spef" "$results/scan_chains.txt" "$func_sdc" "$shift_sdc"; do
  [ -f "$file" ] || fail "$file is missing"
done
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
spef=$(cd "$results" && pwd)/6_final.spef
func_sdc=$(cd "$(dirname "$func_sdc")" && pwd)/$(basename "$func_sdc")
shift_sdc=$(cd "$(dirname "$shift_sdc")" && pwd)/$(basename "$shift_sdc")

# Libraries, LEFs and the layer map, as the flow's configuration names them
setting() {
  make --no-print-directory -s -C "$root" -f - print <<EOF
PLATFORM_DIR := $FLOW_HOME/platforms/asap7
include flow/config.mk
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$($1)
EOF
}
slow_libs=$(setting SLOW_LIB_FILES)
fast_libs=$(setting FAST_LIB_FILES)
tech_lef=$(setting TECH_LEF)
cell_lefs="$(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
klayout_tech=$(setting KLAYOUT_TECH_FILE)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no Liberty lists from flow/config.mk"
[ -f "$tech_lef" ] || fail "no technology LEF from flow/config.mk"
[ -f "$klayout_tech" ] || fail "no KLayout technology file from flow/config.mk"
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module (set PYTHON_EXE)"

rm -rf "$out"
mkdir -p "$out/readback/liberty" || fail "can't make $out"
out=$(cd "$out" && pwd)
logs="$out/readback"

# Sequential libraries without the clock gates' fall-arc condition
# OpenSTA reads the condition "(ENA) + (!ENA * SE)" on the ICG's CLK to GCLK
# fall arc as false once scan_en is held high, and so stops every gated clock
# in shift (10,047 of 10,107 register clock pins had no arrival on run 3). The
# arc only exists while the gate passes the clock, so every session reads
# copies of these libraries without the condition, as sign-off's timing does.
library() {
  case $(basename "$1") in
    *_SEQ_*) echo "$logs/liberty/$(basename "$1" .gz)" ;;
    *) echo "$1" ;;
  esac
}
for file in $slow_libs $fast_libs; do
  copy=$(library "$file")
  if [ "$copy" != "$file" ] && [ ! -f "$copy" ]; then
    case $file in
      *.gz) gzip -dc "$file" ;;
      *) cat "$file" ;;
    esac | awk '
      /timing_type : combinational_fall;/ { print; fall = 1; next }
      fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; dropped++; next }
      { fall = 0; print }
      END { if (dropped == 0) exit 1 }' >"$copy" || fail "no ICG fall-arc condition found in $file"
  fi
done
slow_libs=$(for file in $slow_libs; do library "$file"; done | tr '\n' ' ')
fast_libs=$(for file in $fast_libs; do library "$file"; done | tr '\n' ' ')

# One tool session, logged, which must end on its own VIEWS DONE line
run() {
  name=$1
  shift
  echo "views: $name"
  timeout "$limit" "$@" >"$logs/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^VIEWS DONE" "$logs/$name.log"; then
    grep -h "VIEWS FAIL\|Error\|ERROR" "$logs/$name.log" | tail -5
    fail "$name ended with code $code (see $logs/$name.log)"
  fi
}

# GDS and parasitics as the flow wrote them
# The flow extracts one RC corner (OpenRCX with the platform's rules), and
# that SPEF serves the SS and the FF timing alike.
cp "$results/6_final.gds" "$out/tsu.gds" || fail "can't copy the GDS"
cp "$spef" "$out/tsu.spef" || fail "can't copy the SPEF"
cp "$results/scan_chains.txt" "$out/tsu_scan_chains.txt" || fail "can't copy the scan chains"

# LEF abstract and netlists
run layout env VIEWS_DB="$database" VIEWS_OUT="$out" VIEWS_WORK="$logs" \
  openroad -exit -no_splash -threads "$threads" "$views/layout.tcl"

# Constraints by mode, both corners loaded
for mode in func shift; do
  case $mode in
    func) sdc=$func_sdc ;;
    shift) sdc=$shift_sdc ;;
  esac
  run "constraints_$mode" env VIEWS_DB="$database" VIEWS_SPEF="$spef" VIEWS_SLOW_LIBS="$slow_libs" \
    VIEWS_FAST_LIBS="$fast_libs" VIEWS_SDC="$sdc" VIEWS_MODE=$mode VIEWS_OUT="$out" VIEWS_WORK="$logs" \
    openroad -exit -no_splash -threads "$threads" "$views/constraints.tcl"
done

# Liberty models, one corner a session
for mode in func shift; do
  case $mode in
    func) sdc=$func_sdc ;;
    shift) sdc=$shift_sdc ;;
  esac
  for corner in SS FF; do
    case $corner in
      SS) libs=$slow_libs ;;
      FF) libs=$fast_libs ;;
    esac
    run "model_${mode}_$corner" env VIEWS_DB="$database" VIEWS_SPEF="$spef" VIEWS_LIBS="$libs" \
      VIEWS_CORNER=$corner VIEWS_SDC="$sdc" VIEWS_MODE=$mode VIEWS_OUT="$out" VIEWS_WORK="$logs" \
      openroad -exit -no_splash -threads "$threads" "$views/timing_model.tcl"
  done
done

# Read-back, each view with the tool that uses it
run read_lef env VIEWS_TECH_LEF="$tech_lef" VIEWS_LEF="$out/tsu.lef" \
  openroad -exit -no_splash "$views/read_lef.tcl"
run read_gds "$python" "$views/read_gds.py" "$out/tsu.gds" "$klayout_tech"
for mode in func shift; do
  for corner in SS FF; do
    stem=${mode}_$(echo $corner | tr 'A-Z' 'a-z')
    run "read_model_${mode}_$corner" env VIEWS_MODEL="$out/tsu_$stem.lib" VIEWS_MIN_MODEL="$out/tsu_${stem}_min.lib" \
      VIEWS_WRAPPER="$logs/tsu_context.v" VIEWS_CONTEXT="$logs/context_$stem.sdc" VIEWS_FLAT="$logs/flat_$stem.txt" \
      VIEWS_LABEL="$mode/$corner" sta -exit -no_splash "$views/read_model.tcl"
  done
done

# Netlist, SPEF and constraints together, and the LVS netlist against the cell LEFs
run read_netlist_func_SS env VIEWS_LIBS="$slow_libs" VIEWS_NETLIST="$out/tsu.v" VIEWS_SPEF="$out/tsu.spef" \
  VIEWS_SDC="$out/tsu_func.sdc" VIEWS_LABEL="func/SS" sta -exit -no_splash "$views/read_netlist.tcl"
run read_netlist_shift_FF env VIEWS_LIBS="$fast_libs" VIEWS_NETLIST="$out/tsu.v" VIEWS_SPEF="$out/tsu.spef" \
  VIEWS_SDC="$out/tsu_shift.sdc" VIEWS_LABEL="shift/FF" sta -exit -no_splash "$views/read_netlist.tcl"
run read_pg_netlist env VIEWS_LEFS="$tech_lef $cell_lefs" VIEWS_NETLIST="$out/tsu_pg.v" \
  openroad -exit -no_splash "$views/read_pg_netlist.tcl"

# Read-back lines in one place
{
  echo "Read-back of the views built from $database"
  echo
  grep -h "^DB PINS\|^DB CELLS" "$logs/layout.log"
  grep -h "^LEF " "$logs/read_lef.log"
  grep -h "^GDS " "$logs/read_gds.log"
  grep -h "^NETLIST\|^SPEF\|^TIMING" "$logs"/read_netlist_*.log
  grep -h "^PG NETLIST" "$logs/read_pg_netlist.log"
  grep -h "^SDC " "$logs"/constraints_*.log
  grep -h "^INSERTION\|^SRAM\|^STAGE\|^MINIMUM" "$logs"/model_*.log
  grep -h "^MODEL ARCS" "$logs"/read_model_*.log
  grep -h "^mode/corner" "$logs/read_model_func_SS.log"
  grep -h "^COMPARE" "$logs"/read_model_*.log
  grep -h "^PORTS" "$logs"/read_model_*.log
} >"$logs/summary.txt"

cat >"$out/README" <<EOF
Sundsvall-TSU hand-off views, built by scripts/views.sh from $database.

tsu.gds            final layout with fill, as the flow streamed it with the platform's layer map
tsu.lef            abstract: signal pins on their edges, obstructions on M1 to M8, VDD and VSS on M9
tsu.v              netlist for timing and simulation: no supply pins, no fill, decap or tap cells
tsu_pg.v           netlist for LVS: VDD and VSS on every instance, every instance kept
tsu.spef           parasitics of the flow's one extraction corner, for SS and FF alike
tsu_func_ss.lib    timing model, functional mode, SS (0.63 V, 100 C)
tsu_func_ff.lib    timing model, functional mode, FF
tsu_shift_ss.lib   timing model, scan shift mode, SS
tsu_shift_ff.lib   timing model, scan shift mode, FF
tsu_func_ss_min.lib   min analysis library of tsu_func_ss.lib (read_liberty -min): clock-to-output from the earliest paths
tsu_func_ff_min.lib   min analysis library of tsu_func_ff.lib
tsu_shift_ss_min.lib  min analysis library of tsu_shift_ss.lib
tsu_shift_ff_min.lib  min analysis library of tsu_shift_ff.lib
tsu_func.sdc       block constraints, functional mode, lines for the block alone marked ';# block'
tsu_shift.sdc      block constraints, scan shift mode, marked the same way
tsu_scan_chains.txt  scan flops of each chain in shift order, with each chain's clock, length and polarity
readback/          each view read back once, with the lines gathered in readback/summary.txt

The models leave out the SDC's input drivers and output loads, and carry no OCV derate.
Their setup and hold arcs expect the clock tree paths at the clock pins, so time them with propagated clocks.
A model's clock-to-output arcs follow the latest paths, so a hold check on a block output must take its min
delay from the matching min library.
The SRAMs (fakeram_256x64) have a typical-only timing view and no layout in the GDS,
so every figure that rests on them is an estimate.
EOF

cat "$logs/summary.txt"
echo "VIEWS DONE in $out"
