#!/bin/sh
# tools/eqcheck.sh NETLIST STAGES OUT_DIR
set -eu
netlist=$1
stages=$2
out=$3

top=porrima
stdcells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level below.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they leave both designs. Scan enable is held low.
libs=""
for lib in $stdcells $macros; do
    libs="$libs --lib $lib"
done
gatesyn ref --top $top $libs --threads 4 -I rtl --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body = re.sub(r"^\s*output\s+\[5:0\]\s+scan_out\s*;\s*\n", "  wire [5:0] scan_out;\n", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ";" + body)
PY

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$stdcells', '$(echo $macros | sed "s/ /', '/")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 6
budget_wall_s: 3000
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
