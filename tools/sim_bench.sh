#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
lanes=${LANES:-4}
simulator=${SIMULATOR:-poppy}
period=${PERIOD_NS:-6.666}
threads=${THREADS:-2}
design=${DESIGN:-design.json}
extra_defines=${DEFINES:-}

# runs as the design description lists them, named by their +test value
declare -A plusargs=()
order=()
while IFS=$'\t' read -r name args; do
  plusargs[$name]=$args
  order+=("$name")
done < <(python3 -c '
import json, re, sys
for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(re.search(r"\+test=(\S+)", args).group(1) + "\t" + args)
' "$design")
if [ ${#order[@]} -eq 0 ]; then
  echo "no bench runs found in $design" >&2
  exit 2
fi

runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=("${order[@]}")
for run in "${runs[@]}"; do
  if [ -z "${plusargs[$run]+set}" ]; then
    echo "unknown run: $run (runs: ${order[*]}; settings: LANES, SIMULATOR=poppy|verilator, PERIOD_NS, THREADS, DESIGN, DEFINES)" >&2
    exit 2
  fi
done

build=build/tb/lanes$lanes-$simulator
[ "$design" != design.json ] && build=build/tb/$(basename "$(dirname "$design")")-lanes$lanes-$simulator
for define in $extra_defines; do build=$build-${define//=/_}; done
mkdir -p "$build"

# RTL FILE LIST
rtl=()
if [ -f "$design" ]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
[ ${#rtl[@]} -eq 0 ] && rtl=(rtl/*.sv)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

defines=(-DFUNCTIONAL)
[ "$lanes" != 4 ] && defines+=(-DVDU_LANES="$lanes")
for define in $extra_defines; do defines+=(-D"$define"); done

# BUILD AND RUN
status=0
summary=()

if [ "$simulator" = verilator ]; then
  # The kit's clock gate model takes its inputs from specify blocks, which Verilator drops, so a
  # functional model of the one cell the RTL instantiates is written beside the build.
  cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps "${defines[@]}" --top-module vdu_tb --Mdir "$build/obj" -o vdu_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$build/sg13g2_slgcp_1.v" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "build failed, see $build/build.log" >&2; exit 1; }
fi

if [ "$simulator" = poppy ]; then
  {
    printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
    printf '%s\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    printf '%s\n' "${rtl[@]}" "${bench[@]}"
  } > "$build/files.f"
fi

for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/vdu_tb" ${plusargs[$run]} +period_ns="$period" > "$log" 2>&1
  else
    poppy sim -f "$build/files.f" "${defines[@]}" --timescale 1ns/1ps --top vdu_tb \
      --threads "$threads" --build-threads "$threads" --cache "$build/cache" \
      ${plusargs[$run]} +period_ns="$period" > "$log" 2>&1
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  summary+=("$(printf '%-13s %s %6.1f s  %s' "$run" "$result" "$seconds" "$figures")")
  echo "${summary[-1]}"
done

echo "lanes $lanes, $simulator, logs in $build"
exit $status
