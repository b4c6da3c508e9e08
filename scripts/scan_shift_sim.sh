#!/usr/bin/env bash
# Autoharp-NAT scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/.."
BUILD_DIR=${BUILD_DIR:-build/autoharp_nat}
PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD_DIR TMPDIR=/tmp

# Cut one link of chain 3 with --fault, which must then fail on that chain alone
fault=0
if [[ ${1:-} == --fault ]]; then
    fault=1
    shift
fi
database=${1:-$BUILD_DIR/7_final.odb}

# Take the chain order that belongs to the database
# The clock tree stage orders each chain by clock leaf, so a placed database keeps the
# order of the stitcher.
chains=scan_chains
if [[ $(basename "$database") == 4_place.odb ]]; then
    chains=scan_chains_place
fi
# A respin keeps A0's chains, so its check reads A0's reports through SCAN_CHAIN_DIR.
chain_dir=${SCAN_CHAIN_DIR:-$BUILD_DIR/reports}
chain_report=$chain_dir/$chains.rpt
chain_order=$chain_dir/$chains.csv
work=$BUILD_DIR/scan_sim
if ((fault)); then
    work=$BUILD_DIR/scan_sim_fault
fi
for file in "$database" "$chain_report" "$chain_order"; do
    if [[ ! -f $file ]]; then
        echo "scan shift: FAIL, $file is missing"
        exit 1
    fi
done
mkdir -p "$work"

# Write the netlist from the database
if ((fault)); then
    echo "scan shift: writing $work/netlist.v with one link of chain 3 cut"
    writer=tests/cases/scan_link_cut.tcl
else
    echo "scan shift: writing $work/netlist.v from $database"
    writer=$work/write_netlist.tcl
    printf 'read_db $::env(PLACE_DB)\nwrite_verilog $::env(NETLIST)\n' >"$writer"
fi
if ! PLACE_DB=$database NETLIST=$work/netlist.v SCAN_CHAINS=$chain_order \
    openroad -exit -no_init "$writer" >"$work/netlist.log" 2>&1; then
    tail -5 "$work/netlist.log"
    echo "scan shift: FAIL, the netlist could not be written"
    exit 1
fi
grep '^Cutting' "$work/netlist.log" || true

# Build cell models from the Liberty functions
# Yosys leaves the clock gates out, so the project models of ICGx1 and ICGx4 stand in for them.
if [[ ! -s $work/cells.v ]]; then
    echo "scan shift: building cell models from Liberty"
    libraries=()
    for vt in LVT RVT SLVT; do
        for family in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
            OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
            libraries+=("read_liberty -ignore_miss_func -ignore_miss_dir $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$family;")
        done
    done
    yosys -q -l "$work/cells.log" -p "${libraries[*]} write_verilog -noattr $work/cells.v.tmp"
    mv "$work/cells.v.tmp" "$work/cells.v"
fi

# Give physical cells without function an empty model
awk '$1 ~ /^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*$/ { print $1 }' "$work/netlist.v" | sort -u |
    awk '{ print "module " $1 " ();\nendmodule" }' >"$work/physical_cells.v"

# Connect the ports of the block
# Clocks and scan ports go to the testbench, resets are held released and
# every other input is held low.
awk '
    /^[ \t]*(input|output|inout)[ \t]/ {
        line = $0
        sub(/[ \t]*;.*/, "", line)
        count = split(line, words, /[ \t]+/)
        name = words[count]
        direction = (words[1] == "") ? words[2] : words[1]
        bus = (line ~ /\[[0-9]+:[0-9]+\]/)
        base = name
        sub(/^\\/, "", base)
        root = base
        sub(/\[.*/, "", root)
        if (root ~ /^(clk_core|clk_fabric|scan_en|scan_mode|scan_in|scan_out)$/) {
            value = base
        } else if (root ~ /^rst_/) {
            value = "1'\''b1"
        } else if (direction == "input") {
            value = "'\''0"
        } else {
            value = ""
        }
        if (name ~ /^\\/) {
            name = name " "
        }
        ports[++port_count] = sprintf("    .%s(%s)", name, value)
    }
    /^[ \t]*(wire|[A-Za-z0-9_]+_ASAP7|fakeram)/ { exit }
    END {
        for (i = 1; i <= port_count; i++) {
            print ports[i] (i < port_count ? "," : "")
        }
    }
' "$work/netlist.v" >"$work/dut_ports.svh"
echo "scan shift: $(wc -l <"$work/dut_ports.svh") ports connected"

# Read the stitched lengths and count the scan flops of the netlist
lengths=$(awk '$1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $3 }' "$chain_report")
stitched=$(awk '$1 ~ /^[0-9]+$/ { total += $3 } END { print total + 0 }' "$chain_report")
held=$(grep -c '^held off the chains' "$chain_report" || true)
scan_flops=$(awk '$1 ~ /^SDFHx[0-9]+_ASAP7_75t_/ { count++ } END { print count + 0 }' "$work/netlist.v")
echo "scan shift: $scan_flops scan flops in the netlist, $stitched on chains, $held held off the chains"
if ((scan_flops != stitched + held)); then
    echo "scan shift: FAIL, $((scan_flops - stitched - held)) scan flops are on no chain"
    exit 1
fi

# Compile and run
echo "scan shift: compiling with Icarus"
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb \
    tests/scan/scan_shift_tb.sv sim/ICGx1_ASAP7_75t_R.sv sim/ICGx4_ASAP7_75t_R.sv sim/fakeram_256x128.sv \
    "$work/cells.v" "$work/physical_cells.v" "$work/netlist.v" 2>&1 | grep -v -i 'warning' | head -20 || true
if [[ ! -s $work/scan_shift.vvp ]]; then
    echo "scan shift: FAIL, the testbench did not compile"
    exit 1
fi
echo "scan shift: simulating"
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/scan_shift.log"
failed=$(sed -n 's/^chain \([0-9]*\) .*FAIL$/\1/p' "$work/scan_shift.log" | tr '\n' ' ')

# Judge the run
if ((!fault)); then
    if grep -q '^scan shift: PASS' "$work/scan_shift.log"; then
        exit 0
    fi
    exit 1
fi
expected=$(tr '\n' ' ' <tests/cases/scan_link_cut.expected)
if grep -q '^scan shift: PASS' "$work/scan_shift.log"; then
    echo "scan shift: FAIL, the simulation passed the cut chain"
    exit 1
fi
if [[ $failed != "$expected" ]]; then
    echo "scan shift: FAIL, chains [ $failed] failed instead of [ $expected]"
    exit 1
fi
echo "scan shift: PASS, the simulation failed on chains [ $failed] as expected"
