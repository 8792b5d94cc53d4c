#!/bin/bash
# ============================================================================
# eqcheck.sh
# Equivalence jobs: RTL, synthesized and placed netlists
# ============================================================================
set -euo pipefail

build=$(realpath "$1")
lanes=$2
shift 2
rtl=("$@")

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The scan outputs are not compared: the reference loses them, and the
# netlists keep them as plain wires.
gatesyn ref --top dvf -G "LANES=$lanes" $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

for stage in synth place; do
    perl -0777 -p \
        -e 's{(module\s+dvf\s*\()([^;]*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3);' \
        -e '   $ports =~ s/\s*,\s*scan_out\b//; $ports =~ s/\bscan_out\s*,\s*//; "$head$ports$tail" }e;' \
        -e 's{^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;}{$1wire $2scan_out;}m;' \
        "$build"/[0-9]_$stage.v > "$work/in/$stage.v"
done

cp -r "$build/synth_hints" "$work/in/hints"

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# The layout job compares the placed netlist with the synthesized one. Its
# registers are left free, because the scan chains bring lockup latches
# that have no partner. The synthesis job proves that netlist against the
# RTL, led by the hints of its own run, which need the clock gates read as
# enables.
common() {
    echo "verilog_design1_top: 'dvf'"
    echo "verilog_design2_top: 'dvf'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "clock: ['clk', 'ctl_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "threads: 8"
    echo "report_json: '$1.json'"
    echo "log_file: '$1.log'"
}

{
    echo "input_paths: ['in/synth.v', 'in/place.v']"
    common layout
    echo "mode: replace"
    echo "budget_wall_s: 600"
} > "$work/layout.yaml"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    common synthesis
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "hints: ['in/hints']"
    echo "budget_wall_s: 1200"
} > "$work/synthesis.yaml"

cd "$work"
eqcheck --config layout.yaml
eqcheck --config synthesis.yaml
