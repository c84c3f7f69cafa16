#!/bin/sh
# Bad input for tb/window_gates.sh: a copy of the RTL whose window-entry flag gates also open while a complete row waits
cd "$(dirname "$0")/../.." && build=${1:-build/window_gate_open} && rm -rf $build/rtl && mkdir -p $build && cp -r rtl $build/rtl && patch -s -p1 -d $build < tests/cases/window_gate_open.patch || exit 2
exec tb/window_gates.sh $build/rtl $build
