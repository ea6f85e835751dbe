#!/bin/sh
# Scan shift through every chain of a routed vc1_vlc database (or a netlist)
# usage: scripts/scan_shift.sh [DATABASE.odb | NETLIST.v] [WORK_FOLDER]
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/orfs/results/asap7/vc1_vlc/base/6_final.odb}
work=${2:-$root/build/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# netlist and flop count
case "$design" in
    *.odb)
        SCAN_ODB="$design" SCAN_NETLIST="$work/netlist.v" \
            openroad -no_init -exit "$root/scripts/scan_shift.tcl" >"$work/netlist.log" 2>&1
        flops=$(sed -n 's/^scan_shift: scan flops //p' "$work/netlist.log")
        source_netlist="$work/netlist.v" ;;
    *)
        source_netlist="$design"
        flops=$(grep -c '^ *SDF[A-Za-z0-9_]* ' "$design" || true) ;;
esac
if [ -z "$flops" ]; then
    echo "scan_shift: no netlist from $design (see $work/netlist.log)"
    exit 1
fi

# The kit models only its RVT cells, whose functions the LVT and SLVT cells
# share. A cell that drives a net of its own name is renamed, since Verilog
# keeps cells and nets in one name space.
python3 - "$source_netlist" "$work/netlist_rvt.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'_ASAP7_75t_(SL|L)(?=[^A-Za-z0-9_])', '_ASAP7_75t_R', text)
wires = set(re.findall(r'^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+);', text, re.M))
def rename(match):
    name = match.group(2)
    return match.group(1) + (name + '_cell' if name in wires else name) + match.group(3)
text = re.sub(r'^(\s*[A-Za-z0-9_]+_ASAP7_75t_R\s+)(\S+)(\s*\()', rename, text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PYTHON

iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift \
    "$root/scripts/scan_shift.v" "$work/netlist_rvt.v" "$root"/tb/models/*.v \
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$cells"/empty.v >"$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "scan_shift: the bench does not build"
    exit 1
}
# long enough for a chain of twice the mean length
cycles=$((flops / 4 + 256))
vvp -n "$work/scan_shift.vvp" +flops="$flops" +cycles="$cycles" | tee "$work/run.log"
grep -q '^SCAN PASS' "$work/run.log"
