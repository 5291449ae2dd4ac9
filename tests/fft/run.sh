#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
build=build/fft
defines=()
for define in ${DEFINES:-}; do
  defines+=(-D"$define")
  build=$build-${define//=/_}
done
mkdir -p "$build"

# Verilator drops the inputs of the kit's clock gate model, which come through specify blocks, so a
# functional model of that one cell is written into the build folder.
cat > "$build/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${defines[@]}" \
  --top-module vdu_fft32_tb --Mdir "$build/obj" -o vdu_fft32_tb -y rtl \
  "$build/sg13g2_slgcp_1.v" rtl/vdu_fft32.sv tests/fft/vdu_fft32_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "build failed, see $build/build.log" >&2; exit 1; }

# RUN
timeout 600 "$build/obj/vdu_fft32_tb" > "$build/run.log" 2>&1
status=$?
grep -v '^- ' "$build/run.log"
if [ $status -eq 0 ] && ! grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"; then
  echo "no passing summary in $build/run.log" >&2
  status=1
fi
exit $status
