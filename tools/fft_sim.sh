#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT is not set}"
build=build/fft/poppy
defines=()
for define in ${DEFINES:-}; do
  defines+=(-D"$define")
  build=$build-${define//=/_}
done
mkdir -p "$build"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
poppy sim -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" -y rtl +libext+.sv \
  rtl/vdu_fft32.sv tests/fft/vdu_fft32_tb.sv "${defines[@]}" --timescale 1ns/1ps --top vdu_fft32_tb \
  --seed 1 --threads 2 --build-threads 2 --cache "$build/cache" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
if [ $status -eq 0 ] && ! grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"; then
  echo "no passing summary in $build/run.log" >&2
  status=1
fi
exit $status
