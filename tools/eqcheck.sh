#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh   Netlist against RTL with eqcheck
# ============================================================================
# tools/eqcheck.sh NETLIST SYNTH_DIR WORK_DIR RTL_FILE...
set -euo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: eqcheck.sh NETLIST SYNTH_DIR WORK_DIR RTL_FILE..." >&2
  exit 2
fi
netlist=$(realpath "$1")
synth_dir=$(realpath "$2")
work_arg=$3
shift 3
rtl_files=()
for file in "$@"; do
  rtl_files+=("$(realpath "$file")")
done
kit_dir=$(realpath "${KIT_DIR:-build/kit/asap7}")
threads=${THREADS:-4}
wall_seconds=${EQUIV_WALL_SECONDS:-3600}

for input in "$netlist" "$synth_dir/stages" "$kit_dir/lib/NLDM/fakeram_256x64.lib"; do
  if [[ ! -e $input ]]; then
    echo "eqcheck.sh: missing $input" >&2
    exit 5
  fi
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with copies of its inputs one level below.
mkdir -p "$work_arg"
work_dir=$(realpath "$work_arg")
rm -rf "$work_dir/in" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in"
cd "$work_dir"

lib_dir=$kit_dir/lib/NLDM
libs=()
for group in INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 \
             OA_LVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 \
             AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 \
             SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
  gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "in/$group.lib"
  libs+=("in/$group.lib")
done
for group in SEQ_LVT_SS_nldm_220123 SEQ_SLVT_SS_nldm_220123 SEQ_RVT_SS_nldm_220123; do
  cp "$lib_dir/asap7sc7p5t_$group.lib" "in/$group.lib"
  libs+=("in/$group.lib")
done
cp "$lib_dir/fakeram_256x64.lib" in/fakeram_256x64.lib
libs+=(in/fakeram_256x64.lib)

cp "$netlist" in/net.v
cp -r "$synth_dir/stages" in/st

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A netlist with scan flops is compared in functional mode: scan_en is held
# low and the scan outputs, which the RTL ties low, leave both designs.
ref_options=()
constants=""
if grep -qE '^[[:space:]]*SDF[HL]x' in/net.v; then
  ref_options+=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
  python3 - in/net.v <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\b', r'wire \1scan_out', text, count=1)
header_end = text.index(';', text.index('module '))
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end], count=1)
open(path, 'w').write(header + text[header_end:])
PYTHON
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top ccu "${lib_options[@]}" "${ref_options[@]}" \
  --findings in/ref.findings -o in/ref.v "${rtl_files[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log >&2; exit 4; }

# An x in the RTL may then take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Both resets are named, so that registers pair from the reset state. Without
# them the search finds no relation and ends without an answer.

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ccu'
verilog_design2_top: 'ccu'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'reg_clk']
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/st']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
$constants
JOB

# Only exit 0 is a proof. 1 is a difference, 2 no answer, higher a refusal.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
if [[ $status -ne 0 ]]; then
  echo "eqcheck.sh: not proved (exit $status), see $work_dir" >&2
fi
exit $status
