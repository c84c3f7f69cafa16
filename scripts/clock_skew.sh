#!/bin/sh
# Clock skew at the slow and fast corners, in one openroad session each
# Usage: scripts/clock_skew.sh DATABASE [SPEF]

root=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
threads=${NUM_CORES:-4}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 DATABASE [SPEF]" >&2
  exit 2
fi
database=$1
spef=${2:-}

# Liberty lists of each corner, as the flow builds them
liberty() {
  make --no-print-directory -s -C "$root" -f - print <<EOF
PLATFORM_DIR := $FLOW_HOME/platforms/asap7
include flow/config.mk
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$($1)
EOF
}

# Several corners in one session mix their clock latencies, so each
# corner gets a session of its own.
status=0
log=$(mktemp)
for corner in slow fast; do
  case $corner in
    slow) files=$(liberty SLOW_LIB_FILES) ;;
    fast) files=$(liberty FAST_LIB_FILES) ;;
  esac
  if [ -z "$files" ]; then
    echo "CLOCK SKEW FAIL $corner: no Liberty list from flow/config.mk"
    status=1
    continue
  fi
  SKEW_DB=$database SKEW_SPEF=$spef SKEW_CORNER=$corner SKEW_LIBERTY=$files \
    timeout "${SKEW_TIMEOUT:-1800}" openroad -exit -no_splash -threads "$threads" \
    "$root/scripts/clock_skew.tcl" >"$log" 2>&1
  code=$?
  cat "$log"
  if [ $code -ne 0 ] || ! grep -q "^CLOCK SKEW PASS $corner:" "$log"; then
    grep -q "^CLOCK SKEW FAIL $corner" "$log" || echo "CLOCK SKEW FAIL $corner: openroad ended with code $code"
    status=1
  fi
done
rm -f "$log"
exit $status
