#!/usr/bin/env bash
set -eu

cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT is not set}"
mutant=${1:-}
budget=${2:-1800}
threads=${THREADS:-3}
case $mutant in
  peak3|fft1|version|twiddle175) ;;
  *)
    echo "usage: tools/mutant_equiv.sh peak3|fft1|version|twiddle175 [seconds]" >&2
    exit 2
    ;;
esac

# The equivalence check refuses paths through symbolic links, so the real build folder is used.
mkdir -p build/mutants
work=$(realpath build/mutants)/$mutant
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/in"
cp rtl/*.sv "$work/golden/"
cp rtl/*.sv "$work/mutant/"

# MUTATION
# A stuck register of one lane is made a parameter of the shared module, set for that lane only.
edit() {
  perl -0777 -i -pe "$2 or die 'no match in $1\n'" "$work/mutant/$1"
}

defines=()

case $mutant in
  peak3)
    edit vdu_peak_tracker.sv 's/module vdu_peak_tracker \(/module vdu_peak_tracker #(parameter bit STUCK = 0) (/'
    edit vdu_peak_tracker.sv 's/(logic\s+square_valid;)/$1\n  logic square_valid_q;/'
    edit vdu_peak_tracker.sv 's/square_valid <= 1.b0;/square_valid_q <= 1\x27b0;/'
    edit vdu_peak_tracker.sv 's/square_valid <= in_valid;/square_valid_q <= in_valid;/'
    edit vdu_peak_tracker.sv 's/(\n  assign power_bin)/\n  assign square_valid = STUCK ? 1\x27b1 : square_valid_q;\n$1/'
    edit vdu_lane.sv 's/vdu_peak_tracker u_peak_tracker/vdu_peak_tracker #(.STUCK(LANE_INDEX == 3)) u_peak_tracker/'
    ;;
  fft1)
    edit vdu_fft_butterfly.sv 's/(parameter bit NEG_J = 0)/parameter bit STUCK = 0,\n  $1/'
    edit vdu_fft_butterfly.sv 's/(logic\s+line_valid \[D\];)/$1\n  logic line_valid_q [D];/'
    edit vdu_fft_butterfly.sv 's/line_valid\[i\] <= 1.b0;/line_valid_q[i] <= 1\x27b0;/'
    edit vdu_fft_butterfly.sv 's/line_valid\[0\] <= in_valid;/line_valid_q[0] <= in_valid;/'
    edit vdu_fft_butterfly.sv 's/line_valid\[i\] <= line_valid\[i-1\];/line_valid_q[i] <= line_valid[i-1];/'
    edit vdu_fft_butterfly.sv 's/(\n  \/\/ OUTPUT SELECT)/\n  for (genvar i = 0; i < D; i++) begin : g_stuck\n    assign line_valid[i] = STUCK ? 1\x27b1 : line_valid_q[i];\n  end\n$1/'
    edit vdu_fft32.sv 's/module vdu_fft32 \(/module vdu_fft32 #(parameter bit STUCK5 = 0) (/'
    edit vdu_fft32.sv 's/(\.NEG_J \(1.b0\))(\s*\) u_stage5)/$1,\n    .STUCK (STUCK5)$2/'
    edit vdu_lane.sv 's/vdu_fft32 u_fft/vdu_fft32 #(.STUCK5(LANE_INDEX == 1)) u_fft/'
    ;;
  version)
    # the bad input: VERSION reads revision 2
    edit vdu_regs.sv "s/16'h5644, 8'h01/16'h5644, 8'h02/"
    ;;
  twiddle175)
    # 175 MHz grade, lane 1: bit 4 of the high partial product in_re * 128 (W16^4) set in re_s_high
    defines=(-D VDU_175)
    edit vdu_fft_twiddle16.sv 's/module vdu_fft_twiddle16 \(/module vdu_fft_twiddle16 #(parameter bit FLIP = 0) (/'
    edit vdu_fft_twiddle16.sv 's/re_s_high\s+<= re_high\[s_index\];/re_s_high     <= re_high[s_index] ^ ((FLIP && s_index == 3\x27d4) ? 27\x27sd16 : 27\x27sd0);/'
    edit vdu_fft_stage2.sv 's/module vdu_fft_stage2 \(/module vdu_fft_stage2 #(parameter bit FLIP = 0) (/'
    edit vdu_fft_stage2.sv 's/vdu_fft_twiddle16 u_twiddle/vdu_fft_twiddle16 #(.FLIP(FLIP)) u_twiddle/'
    edit vdu_fft32.sv 's/module vdu_fft32 \(/module vdu_fft32 #(parameter bit FLIP2 = 0) (/'
    edit vdu_fft32.sv 's/vdu_fft_stage2 u_stage2/vdu_fft_stage2 #(.FLIP(FLIP2)) u_stage2/'
    edit vdu_lane.sv 's/vdu_fft32 u_fft/vdu_fft32 #(.FLIP2(LANE_INDEX == 1)) u_fft/'
    ;;
esac
diff -r "$work/golden" "$work/mutant" > "$work/mutation.diff" || true

# REFERENCES AND MUTANT NETLIST
# The check takes a gate netlist as its candidate, so the mutant is synthesized. A second check
# proves that netlist equal to the mutant's own RTL, so the two proofs together cover the RTL.
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$lib/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

for design in golden mutant; do
  gatesyn ref --top vdu -G LANES=4 "${defines[@]}" --lib "$stdcell_lib" --lib "$sram_lib" \
    --findings "$work/in/$design.findings" -o "$work/in/$design.v" "$work/$design"/*.sv \
    > "$work/$design.ref.log" 2>&1 || { tail -n 20 "$work/$design.ref.log"; exit 1; }
done

gatesyn --top vdu -G LANES=4 "${defines[@]}" --lib "$stdcell_lib" --lib "$sram_lib" \
  --lef "$lib/sg13g2_stdcell/lef/sg13g2_tech.lef" --lef "$lib/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
  --lef "$lib/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" --same-polarity --threads "$threads" \
  --stages "$work/in/stages" -o "$work/in/net.v" "$work/mutant"/*.sv \
  > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; exit 1; }

# EQUIVALENCE
# golden, mode, job file, budget in seconds
job() {
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/$1.v', 'in/$1.v.boxes']" \
    "  - ['in/net.v', 'in/$1.v.boxes']" \
    "verilog_design1_top: 'vdu'" \
    "verilog_design2_top: 'vdu'" \
    "liberty_files: ['$stdcell_lib', '$sram_lib']" \
    "mode: $2" \
    "reset: {rst_n: 0, cfg_rst_n: 0}" \
    "reset_cycles: 4" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk', 'cfg_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "hints: ['in/stages']" \
    "threads: $threads" \
    "budget_wall_s: $4" \
    "report_json: '$3.json'" \
    "trace_vcd: '$3.vcd'" \
    "log_file: '$3.log'" \
    > "$work/$3.yaml"
}

cd "$work"

# mutant netlist against the mutant RTL
job mutant replace own 600
own=0
eqcheck --config own.yaml > own.out 2>&1 || own=$?
grep "Verdict" own.out || tail -n 5 own.out
if [ $own -ne 0 ]; then
  echo "$mutant: the mutant netlist is not proved equal to its own RTL (exit $own)"
  exit 2
fi

# Mutant netlist against the unmutated RTL. Every start of the mutant after reset must act as some
# start of the RTL; the registers without reset (cfg_rdata among them) are free in both, so mode
# reset reports their power-up values as a difference.
job golden replace proof "$budget"
status=0
eqcheck --config proof.yaml > proof.out 2>&1 || status=$?
grep "Verdict\|differ" proof.out || tail -n 10 proof.out
case $status in
  0) echo "$mutant: proved equal to the RTL from reset" ;;
  1) echo "$mutant: not equal to the RTL, waves in $work/proof.vcd" ;;
  *) echo "$mutant: no proof (exit $status)" ;;
esac
exit $status
