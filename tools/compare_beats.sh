#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT is not set}"
mode=${1:-compare}
out=${OUT:-build/vduc/verify}
jobs=${JOBS:-4}
seeds=${SEEDS:-1 2 3 4}
limit=${RUN_SECONDS:-300}
base_design=${BASE_DESIGN:-design.json}
derivative_design=${DERIVATIVE_DESIGN:-designc.json}

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $2" "$1"
}

period=$(json "$base_design" 'print(d["clocks"][0]["period_ns"])')
derivative_defines=$(json "$derivative_design" 'print(" ".join(d.get("defines", [])))')
if [ -z "$derivative_defines" ]; then
  echo "FAIL $derivative_design lists no defines" >&2
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# FILE LISTS
# variant folder, design description, folder that replaces rtl/ (or empty)
file_lists() {
  local folder=$1 design=$2 rtl_copy=$3 bench
  mkdir -p "$folder"
  for bench in locked own; do
    {
      printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
      printf '%s\n' "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
      json "$design" 'print("\n".join(d["files"]))' | sed "s#^rtl/#${rtl_copy:-rtl}/#"
      echo tests/vduc/vduc_beat_log.sv
      if [ $bench = locked ]; then
        json "$design" 'print("\n".join(d["bench"]["files"]))'
      else
        echo tests/vduc/vduc_compare_tb.sv
      fi
    } > "$folder/$bench.f"
  done
}

# RUN LIST
# One line a run: variant, lanes, bench, name, plusargs
mkdir -p "$out"
runs=$out/runs.txt
: > "$runs"

add_runs() {
  local variant=$1 lanes=$2 name args seed
  while IFS=$'\t' read -r name args; do
    echo "$variant $lanes locked $name $args" >> "$runs"
  done < <(json "$base_design" '
import re
for args in d["bench"]["plusargs"]:
    print(re.search(r"\+test=(\S+)", args).group(1) + "\t" + args)')
  for seed in $seeds; do
    echo "$variant $lanes own random_$seed +test=random +seed=$seed" >> "$runs"
  done
  echo "$variant $lanes own dr21 +test=dr21 +seed=1" >> "$runs"
  echo "$variant $lanes own head +test=head +seed=1" >> "$runs"
}

# BUILD AND RUN
run_one() {
  local variant=$1 lanes=$2 bench=$3 name=$4
  shift 4
  local folder=$out/$variant-lanes$lanes top=vdu_tb
  local defines=(-DFUNCTIONAL)
  [ "$bench" = own ] && top=vduc_compare_tb
  [ "$lanes" != 4 ] && defines+=(-DVDU_LANES="$lanes")
  [ "$variant" != base ] && for define in $derivative_defines; do defines+=(-D"$define"); done
  rm -f "$folder/$name.beats"
  timeout "$limit" poppy sim -f "$out/$variant/$bench.f" "${defines[@]}" --timescale 1ns/1ps --top $top \
    --threads 1 --build-threads 1 --cache "$folder/cache-$bench" \
    "$@" +period_ns="$period" +beat_log="$folder/$name.beats" > "$folder/$name.log" 2>&1
  echo $? > "$folder/$name.rc"
}

run_list() {
  local list=$1 first
  while read -r variant lanes bench _; do
    mkdir -p "$out/$variant-lanes$lanes"
  done < "$list"
  # The first run of each build fills its cache alone, and the others then run side by side.
  awk '!seen[$1 " " $2 " " $3]++' "$list" > "$list.first"
  awk 'seen[$1 " " $2 " " $3]++' "$list" > "$list.rest"
  while read -r line; do
    run_one $line
  done < "$list.first"
  export -f run_one
  export out period limit derivative_defines
  xargs -r -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$list.rest"
}

# Verilator runs of our own bench, one build for each variant and lane count. The kit's clock gate
# model takes its inputs from specify blocks, which Verilator drops, so a functional model of the one
# cell the RTL instantiates is written beside the builds.
run_verilator() {
  local variant=$1 lanes=$2 bench=$3 name=$4
  shift 4
  local folder=$out/$variant-lanes$lanes
  timeout "$limit" "$folder/verilator/vduc_compare_tb" "$@" +period_ns="$period" > "$folder/$name.log" 2>&1
  echo $? > "$folder/$name.rc"
}

verilator_list() {
  local list=$1 variant lanes bench folder defines line
  cat > "$out/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  while read -r variant lanes bench; do
    folder=$out/$variant-lanes$lanes
    mkdir -p "$folder"
    rm -rf "$folder/verilator"
    defines=(-DFUNCTIONAL)
    [ "$lanes" != 4 ] && defines+=(-DVDU_LANES="$lanes")
    [ "$variant" != base ] && for define in $derivative_defines; do defines+=(-D"$define"); done
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps "${defines[@]}" \
        --top-module vduc_compare_tb --Mdir "$folder/verilator" -o vduc_compare_tb "$out/sg13g2_slgcp_1.v" \
        $(grep -v "^$cells/" "$out/$variant/$bench.f") > "$folder/verilator_build.log" 2>&1; then
      tail -20 "$folder/verilator_build.log"
      echo "FAIL Verilator build of $variant at lanes $lanes, see $folder/verilator_build.log"
      return 1
    fi
  done < <(awk '!seen[$1 " " $2 " " $3]++ { print $1, $2, $3 }' "$list")
  while read -r line; do
    run_verilator $line
  done < "$list"
}

# A run passes on exit 0 with its bench's pass line last and no fail line.
judge() {
  local list=$1 status=0 variant lanes bench name folder pass fail last code
  while read -r variant lanes bench name _; do
    folder=$out/$variant-lanes$lanes
    pass="BENCH PASS"; fail="BENCH FAIL"
    [ "$bench" = own ] && fail="BENCH FAIL\|VDUC FAIL"
    code=$(cat "$folder/$name.rc" 2>/dev/null || echo none)
    last=$(grep -v '^\s*$' "$folder/$name.log" 2>/dev/null | grep -v '^- ' | tail -1)
    if [ "$code" = 0 ] && [ "$last" = "$pass" ] && ! grep -q "$fail" "$folder/$name.log"; then
      printf 'PASS %-8s lanes %s %-16s\n' "$variant" "$lanes" "$name"
    else
      printf 'FAIL %-8s lanes %s %-16s exit %s, see %s\n' "$variant" "$lanes" "$name" "$code" "$folder/$name.log"
      status=1
    fi
  done < "$list"
  return $status
}

dr21_lines() {
  grep -H '^DR21' "$out"/{base,derivative}-lanes{4,2}/dr21.log 2>/dev/null | sed "s#^$out/##; s#/dr21.log:# #"
}

# COMPARE
# Every run of the locked testbench and of our own bench, at four and two lanes, on the base RTL
# and on the derivative, compared beat by beat.
case $mode in
compare)
  file_lists "$out/base" "$base_design" ""
  file_lists "$out/derivative" "$derivative_design" "${DERIVATIVE_RTL:-}"
  for lanes in 4 2; do
    add_runs base $lanes
    add_runs derivative $lanes
  done
  run_list "$runs"
  status=0
  judge "$runs" > "$out/runs.log" || status=1
  cat "$out/runs.log"

  # The derivative's DR-21 run reports its head read, which only the macro queue has.
  for lanes in 4 2; do
    if ! grep -q "^DR21 lanes $lanes: head read at edge [1-9]" "$out/derivative-lanes$lanes/dr21.log"; then
      echo "FAIL derivative lanes $lanes dr21: no head read of the macro queue reported"
      status=1
    fi
  done
  dr21_lines

  pairs=()
  names=()
  while read -r variant lanes bench name _; do
    [ "$variant" = base ] || continue
    names+=(--name "lanes $lanes $name")
    pairs+=("$out/base-lanes$lanes/$name.beats" "$out/derivative-lanes$lanes/$name.beats")
  done < "$runs"
  python3 tests/vduc/compare_beats.py "${names[@]}" "${pairs[@]}" > "$out/compare.log" || status=1
  cat "$out/compare.log"
  if [ $status = 0 ]; then
    echo "VDUC COMPARE PASS"
  else
    echo "VDUC COMPARE FAIL"
  fi
  exit $status
  ;;

# FLAG ASSERTION ON A WRITES-FIRST COPY
# The DR-21 run on a copy whose header queue lets writes go first must fail on the head flag
# assertion, on our bench's scoreboard and in the beat comparison, and so must the whole
# comparison with that copy as the derivative. Five more copies, port-equivalent mutants of the
# queue and of lanes 1 and 3, must fail our bench's queue and lane rules, and a header run that
# starts after the release must fail the bench's placement check. The macro read rules also run in
# Verilator: the derivative's DR-21 counts must be the same in both simulators, and the copy that
# reads the macro once after reset must fail in both.
flag-fails)
  status=0
  # name of the copy, patch under tests/cases
  for copy in writes_first:hq_writes_first capture_always:hq_capture_always read_always:hq_read_always \
      read_after_reset:hq_read_after_reset lane3_square_valid:lane3_square_valid_always lane1_line_valid:lane1_line_valid_always; do
    folder=$out/${copy%%:*}
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - -d "$folder" \
      -i "$PWD/tests/cases/${copy#*:}.patch" > "$folder/patch.log" 2>&1 || { cat "$folder/patch.log"; exit 1; }
    if grep -i "offset\|fuzz" "$folder/patch.log"; then
      echo "FAIL tests/cases/${copy#*:}.patch no longer fits the RTL"
      exit 1
    fi
    file_lists "$folder" "$derivative_design" "$folder/rtl"
  done
  file_lists "$out/base" "$base_design" ""
  file_lists "$out/derivative" "$derivative_design" ""
  list=$out/flag_runs.txt
  : > "$list"
  for lanes in 4 2; do
    for variant in base derivative writes_first; do
      echo "$variant $lanes own dr21 +test=dr21 +seed=1" >> "$list"
    done
    echo "derivative $lanes own dr21_late +test=dr21 +seed=1 +run_start=20" >> "$list"
  done
  echo "base 4 own head +test=head +seed=1" >> "$list"
  echo "capture_always 4 own head +test=head +seed=1" >> "$list"
  echo "read_always 4 own head +test=head +seed=1" >> "$list"
  echo "derivative 4 own head +test=head +seed=1" >> "$list"
  echo "read_after_reset 4 own dr21 +test=dr21 +seed=1" >> "$list"
  echo "read_after_reset 4 own head +test=head +seed=1" >> "$list"
  echo "lane3_square_valid 4 own head +test=head +seed=1" >> "$list"
  echo "lane1_line_valid 4 own head +test=head +seed=1" >> "$list"
  run_list "$list"
  verilator_runs=$out/flag_runs_verilator.txt
  cat > "$verilator_runs" <<EOF
derivative 4 own dr21.verilator +test=dr21 +seed=1
derivative 2 own dr21.verilator +test=dr21 +seed=1
derivative 4 own head.verilator +test=head +seed=1
read_after_reset 4 own dr21.verilator +test=dr21 +seed=1
read_after_reset 4 own head.verilator +test=head +seed=1
read_always 4 own head.verilator +test=head +seed=1
EOF
  verilator_list "$verilator_runs" || exit 1
  grep -h '^base\|^derivative .* \(dr21\|head\)\(\.verilator\)\? ' "$list" "$verilator_runs" > "$list.good"
  judge "$list.good" || status=1
  dr21_lines

  for lanes in 4 2; do
    log=$out/writes_first-lanes$lanes/dr21.log
    grep -h '^DR21\|header queue:\|VDUC FAIL at' "$log" | sed "s/^/writes first, lanes $lanes: /"
    if [ "$(cat "$out/writes_first-lanes$lanes/dr21.rc")" = 0 ]; then
      echo "FAIL the writes-first copy passed the DR-21 run at lanes $lanes"
      status=1
    fi
    if ! grep -q "header queue: a first pass started without the head slot's last header" "$log"; then
      echo "FAIL the head flag assertion did not fire on the writes-first copy at lanes $lanes"
      status=1
    fi
    if python3 tests/vduc/compare_beats.py --name "lanes $lanes dr21, writes first" \
        "$out/base-lanes$lanes/dr21.beats" "$out/writes_first-lanes$lanes/dr21.beats"; then
      echo "FAIL the writes-first copy gave the base's result beats at lanes $lanes"
      status=1
    fi
    log=$out/derivative-lanes$lanes/dr21_late.log
    grep -h 'VDUC FAIL at' "$log" | sed "s/^/late run, lanes $lanes: /"
    if [ "$(cat "$out/derivative-lanes$lanes/dr21_late.rc")" = 0 ] || \
        ! grep -q "the release and B's first pass do not both fall inside the header run" "$log"; then
      echo "FAIL the DR-21 placement check passed a header run that starts after the release at lanes $lanes"
      status=1
    fi
  done

  # macro reads of the derivative in both simulators
  for run in "4 dr21" "2 dr21" "4 head"; do
    read -r lanes name <<< "$run"
    folder=$out/derivative-lanes$lanes
    counts=$(grep -h "macro reads for" "$folder/$name.log" | sed 's/^header queue: //')
    counts_verilator=$(grep -h "macro reads for" "$folder/$name.verilator.log" | sed 's/^header queue: //')
    echo "lanes $lanes $name: simulator $counts; Verilator $counts_verilator"
    if [ -z "$counts" ] || [ -z "$counts_verilator" ]; then
      echo "FAIL no macro read count in the lanes $lanes $name logs"
      status=1
    fi
    # the DR-21 run has no random timing, so its counts must match
    if [ "$name" = dr21 ] && [ "$counts" != "$counts_verilator" ]; then
      echo "FAIL the macro read counts of the lanes $lanes DR-21 run differ between the simulators"
      status=1
    fi
  done

  # run of the copy, the bench's message
  for check in "read_after_reset dr21:macro reads, more than the" "read_after_reset dr21.verilator:macro reads, more than the" \
      "read_after_reset dr21:macro reads with no pointer move" "read_after_reset dr21.verilator:macro reads with no pointer move" \
      "read_after_reset head.verilator:macro reads with no pointer move" \
      "read_always head.verilator:macro reads, more than the"; do
    run=${check%%:*}
    log=$out/${run% *}-lanes4/${run#* }.log
    if [ "$(cat "${log%.log}.rc")" = 0 ] || ! grep -q "VDUC FAIL at .*${check#*:}" "$log"; then
      echo "FAIL the macro read rules passed the ${run% *} copy on ${run#* } (no \"${check#*:}\")"
      status=1
    fi
  done
  for run in dr21 dr21.verilator head.verilator; do
    grep -h 'macro reads for\|VDUC FAIL at' "$out/read_after_reset-lanes4/$run.log" | sed "s/^/read_after_reset, $run: /"
  done

  # copy, the bench's message
  for mutant in "capture_always:head flag fell with no pointer move" "read_always:macro reads, more than the" \
      "read_after_reset:macro reads with no pointer move" \
      "lane3_square_valid:lane 3: .* tracked bins" "lane1_line_valid:lane 1: .* FFT bins"; do
    name=${mutant%%:*}
    log=$out/$name-lanes4/head.log
    grep -h 'VDUC FAIL at\|header queue: a first' "$log" | head -3 | sed "s/^/$name: /"
    python3 tests/vduc/compare_beats.py --name "$name, head run" \
      "$out/base-lanes4/head.beats" "$out/$name-lanes4/head.beats" | head -1 | sed "s/^/$name: /"
    if [ "$(cat "$out/$name-lanes4/head.rc")" = 0 ] || ! grep -q "VDUC FAIL at .*${mutant#*:}" "$log"; then
      echo "FAIL the queue and lane rules passed the $name copy"
      status=1
    fi
  done

  OUT=$out/writes_first_compare DERIVATIVE_RTL=$out/writes_first/rtl "$0" compare > "$out/writes_first_compare.log" 2>&1
  code=$?
  grep "^FAIL\|COMPARE" "$out/writes_first_compare.log" | sed "s/^/whole comparison on the copy: /"
  if [ $code = 0 ] || ! grep -q "^FAIL lanes 4 dr21: " "$out/writes_first_compare.log"; then
    echo "FAIL the comparison passed the writes-first copy"
    status=1
  fi
  if [ $status = 0 ]; then
    echo "the writes-first, queue and lane copies, the whole comparison on the writes-first copy and the late header run failed, as they must"
    echo "the macro read counts match between the simulators, and the read rules failed the read copies in both"
  fi
  exit $status
  ;;

*)
  echo "usage: tools/compare_beats.sh compare|flag-fails (settings: OUT, JOBS, SEEDS, RUN_SECONDS, DERIVATIVE_RTL)" >&2
  exit 2
  ;;
esac
