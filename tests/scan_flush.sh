#!/usr/bin/env bash
# usage: tests/scan_flush.sh NETLIST WORK_DIR CHAINS
# CHAINS holds the scan stitching's lines 'scan chain N: DOMAIN, L flops', one for each chain
set -euo pipefail

netlist=$1
work=$2
chains=$3
threads=${SCAN_THREADS:-4}
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# cell models from the liberty, sram macros as empty modules
srams=$(grep -oE '^ RM_IHPSG13_\w+' "$netlist" | sort -u)
sram_files=$(for sram in $srams; do printf '%s ' "$sram_library/${sram}_typ_1p20V_25C.lib"; done)
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $library; \
  write_verilog -noattr $work/cells.v; design -reset; read_liberty -lib $sram_files; \
  write_verilog -noattr -blackboxes $work/macros.v"

# the liberty has no function for the clock gate, so the project's own model stands in
used=$(grep -oE '^ sg13g2_\w+' "$netlist" | sort -u)
for cell in $used; do
  if ! grep -q "^module $cell(" "$work/cells.v" && [ "$cell" != sg13g2_slgcp_1 ]; then
    echo "scan_flush: no model for $cell"
    exit 1
  fi
done

# chain lengths as the stitching made them, not as the netlist under test holds them
lengths=$(sed -nE 's/.*scan chain ([0-9]+): \w+, ([0-9]+) flops.*/+length\1=\2/p' "$chains")
if [ "$(echo "$lengths" | grep -c length)" -ne 16 ]; then
  echo "scan_flush: $chains does not give the length of each of the 16 chains"
  exit 1
fi

# build and run
start=$SECONDS
verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_flush_tb -j "$threads" --Mdir "$work/obj" \
  "$work/cells.v" "$work/macros.v" "$here/tb/cells/sg13g2_slgcp_1.v" "$netlist" "$here/tests/scan_flush_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
echo "scan_flush: built in $((SECONDS - start)) s"

start=$SECONDS
status=0
"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths > "$work/run.log" 2>&1 || status=$?
grep -E '^chain|^scan_flush' "$work/run.log" || true
echo "scan_flush: ran in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^scan_flush: 16 of 16 chains pass' "$work/run.log"; then
  tail -3 "$work/run.log"
  exit 1
fi
