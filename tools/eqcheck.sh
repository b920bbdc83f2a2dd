#!/bin/bash
# equivalence of a synthesized or routed netlist with the RTL, by eqcheck against gatesyn's reference
#   tools/eqcheck.sh NETLIST STAGES WORK RTL_FILES...
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in WORK's real
# folder with its inputs in WORK/in.
set -euo pipefail
netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
mkdir -p "$3"
work=$(readlink -f "$3")
shift 3
rtl=()
for file in "$@"; do rtl+=("$(readlink -f "$file")"); done

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
libs=()
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
      SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# reference without the scan outputs, which the RTL ties low and the chains drive
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top epp "${lib_args[@]}" --remove-port scan_out --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }

# the netlist with its scan outputs taken off
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(');')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,', '', head)
rest, count = re.subn(r'^\s*output\s+(\[\d+:\d+\])\s+scan_out\s*;', r'  wire \1 scan_out;', rest, count=1, flags=re.M)
if 'scan_out' in head or count != 1:
    sys.exit('eqcheck.sh: scan_out not found where expected in the netlist')
open(sys.argv[2], 'w').write(head + sep + rest)
PYTHON
cp -r "$stages" in/stages

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: epp"
  echo "verilog_design2_top: epp"
  printf "liberty_files: ["; printf "'%s', " "${libs[@]}" | sed 's/, $//'; echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [chclk, ring_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQCHECK_THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_WALL:-2400}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck.sh: exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3-5 refused or not run)"
  exit 1
fi
