#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

name=$1
netlist=$(realpath "$2")
kind=$3
stages=${4:-}
top=${EQ_TOP:-adj_resolver}
rtl=${EQ_RTL:-$(ls rtl/*.v | sort)}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, because eqcheck refuses a path through a link
mkdir -p build/synth
work=$(realpath build/synth)/eq_$name
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL in $work"

# Collect the libraries of every threshold and the macros
libs=()
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for macro in fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64; do
    libs+=("$lib_dir/$macro.lib")
done

# Write the reference, without the scan outputs once scan is stitched
ref_options=()
if [ "$kind" = scan ]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") "${ref_options[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist, and turn its scan outputs into wires
if [ "$kind" = scan ]; then
    python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
text = re.sub(r"(module\s+\S+\s*\()([^;]*?)\)\s*;",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");",
              text, count=1, flags=re.S)
if count != 1:
    sys.exit("eqcheck: the netlist has no scan_out port")
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work/in/net.v"
fi
if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# Write the job: all four clocks, registers free, scan held in shift off
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " ${EQ_CLOCKS:-core_clk mem_clk hclk scan_clk} | sed 's/, $//')]"
    # Three asynchronous clocks meet at the FIFOs, so pulses and crossings
    # are left to the crossing check.
    echo "control_rule: off"
    if [ "$kind" = scan ]; then
        echo "constants: {scan_en: 0}"
        echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
    fi
    if [ -n "$stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: ${EQ_THREADS:-4}"
    echo "budget_wall_s: ${EQ_BUDGET_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E "Verdict" run.txt || tail -5 run.txt
if [ "$status" -ne 0 ]; then
    echo "eqcheck: FAIL ($name, exit $status)"
    exit 1
fi
echo "eqcheck: PASS ($name)"
