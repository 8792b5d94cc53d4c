#!/bin/bash
# ============================================================================
# eqcheck.sh
# Equivalence job: placed netlist against the RTL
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
# Reference and candidate
# ----------------------------------------------------------------------------
# The scan outputs are not compared: the reference loses them, and the
# netlist keeps them as plain wires.
gatesyn ref --top dvf -G "LANES=$lanes" $(printf -- '--lib %s ' "${libs[@]}") \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}"

perl -0777 -p \
    -e 's{(module\s+dvf\s*\()([^;]*?)(\);)}{ my ($head, $ports, $tail) = ($1, $2, $3);' \
    -e '   $ports =~ s/\s*,\s*scan_out\b//; $ports =~ s/\bscan_out\s*,\s*//; "$head$ports$tail" }e;' \
    -e 's{^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;}{$1wire $2scan_out;}m;' \
    "$build/3_place.v" > "$work/in/net.v"

cp -r "$build/synth_hints" "$work/in/hints"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'dvf'"
    echo "verilog_design2_top: 'dvf'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ctl_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/hints']"
    echo "budget_wall_s: 3600"
    echo "threads: 8"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
