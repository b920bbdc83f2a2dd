#!/bin/sh
# four-state reset run of tb/epp_xcheck_tb.sv in poppy, on the RTL or on a gate netlist
#   tools/xcheck.sh              the RTL
#   tools/xcheck.sh NETLIST      a synthesized or routed netlist, with cell models from the kit's Liberty
# XCHECK_SOURCE names another copy of the sources (rtl/ and tb/), such as a patched one.
set -eu
cd "$(dirname "$0")/.."
work=${XCHECK_WORK:-build/xcheck}
seed=${XCHECK_SEED:-1}
source=${XCHECK_SOURCE:-.}
mkdir -p "$work"

if [ $# -eq 0 ]; then
  python3 scripts/cell_models.py --cell ICGx1_ASAP7_75t_R -o "$work/cells.v"
  design="$source/rtl/epp_pkg.sv $(ls "$source"/rtl/*.sv | grep -v '/epp_pkg.sv$') $work/cells.v"
  options=""
  log=$work/rtl.log
else
  python3 scripts/cell_models.py "$1" --exclude fakeram_256x64 --exclude fakeregfile_128x64 -o "$work/cells.v"
  design="$1 $work/cells.v"
  options="-nospecify"
  log=$work/netlist.log
fi

status=0
poppy sim $options --seed "$seed" --top epp_xcheck_tb $design "$source"/tb/models/*.sv "$source"/tb/epp_xcheck_tb.sv >"$log" 2>&1 || status=$?
tail -n 20 "$log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: failed, see $log"
  exit 1
fi
