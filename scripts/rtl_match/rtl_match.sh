#!/bin/bash
# Lane netlist against its RTL

set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: rtl_match.sh DESIGN_JSON NETLIST SYNTH_LOG OUT_DIR (from the repository root)"
    exit 2
fi

design_json=$1
netlist=$2
synth_log=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# read the RTL file list, with build/ paths as make gives them
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
echo "rtl-match: $top, $(echo $files | wc -w) RTL files, netlist $netlist"

# elaborate the RTL without widening its memories, so that every entry keeps its own name
cat > "$out/gold.ys" <<EOF
read_liberty -lib $kit/fakeregfile_128x64.lib
read_slang -D SYNTHESIS --top $top --ignore-assertions --blackboxed-module cg_cell --blackboxed-module fakeregfile_128x64 $files
hierarchy -top $top
proc
flatten
opt_clean
memory_collect
memory_map
opt_clean
opt
write_rtlil $out/gold_words.il
techmap
dffunmap
opt_clean
write_rtlil $out/gold.il
EOF
nice -n 19 yosys -q -l "$out/gold.log" "$out/gold.ys" > /dev/null
echo "rtl-match: RTL elaborated"

# read the netlist with the kit's cell functions and an own flop model that names each state bit
libs=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        libs="$libs $kit/asap7sc7p5t_$group.lib.gz"
    done
done
cat > "$out/gate.ys" <<EOF
read_verilog $here/cells_model.v
read_liberty -nooverwrite -ignore_miss_func $libs
read_liberty -lib $kit/fakeregfile_128x64.lib
read_verilog $netlist
hierarchy -top $top
proc
flatten -noscopeinfo
opt_clean
techmap
opt_clean
write_rtlil $out/gate.il
EOF
nice -n 19 yosys -q -l "$out/gate.log" "$out/gate.ys" > /dev/null
echo "rtl-match: netlist read"

# map widened memory words back to RTL entries
# Synthesis packs several entries of a register array into one word (opt_mem_widen), and the
# word keeps the array's name, so word 1 bit 0 of free is entry 8 bit 0, not entry 1.
widen=()
while read -r memory factor; do
    width=$(grep -m1 -E "^  wire width [0-9]+ \\\\${memory//./\\.}\\[0\\]\$" "$out/gold_words.il" | awk '{print $3}')
    test -n "$width" || { echo "rtl-match: no entry width for $memory"; exit 1; }
    widen+=(--widen "$memory:$width:$factor")
    echo "rtl-match: $memory words hold $factor entries of $width bits"
done < <(grep -oE "Widening base width of memory \S+ in module \S+ by factor [0-9]+" "$synth_log" \
    | awk '{print $6, $NF}' | sort -u)

# cut every register on both sides
python3 "$here/cut_registers.py" --input "$out/gold.il" --output /dev/null --side gold --names "$out/gold.names"
python3 "$here/cut_registers.py" --input "$out/gate.il" --output /dev/null --side gate --names "$out/gate.names" "${widen[@]}"
ties=()
for name in $(comm -23 <(sort "$out/gold.names") <(sort "$out/gate.names")); do
    ties+=(--tie "$name=0")
done
gate_only=$(comm -13 <(sort "$out/gold.names") <(sort "$out/gate.names") | wc -l)
echo "rtl-match: $(comm -12 <(sort "$out/gold.names") <(sort "$out/gate.names") | wc -l) registers matched, $(( ${#ties[@]} / 2 )) RTL registers without a netlist flop held at 0, $gate_only netlist registers unmatched"
python3 "$here/cut_registers.py" --input "$out/gold.il" --output "$out/gold_cut.il" --side gold --module gold \
    --other "$out/gate.names" "${ties[@]}"
python3 "$here/cut_registers.py" --input "$out/gate.il" --output "$out/gate_cut.il" --side gate --module gate \
    --other "$out/gold.names" "${widen[@]}" "${ties[@]}"

# build the miter of the next states, outputs and macro inputs
# An X of the RTL is set to 0, which is one of the values that it allows.
cat > "$out/miter.ys" <<EOF
read_rtlil $out/gold_cut.il
read_rtlil $out/gate_cut.il
setundef -undriven -zero gold gate
setundef -zero gold
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
techmap
opt_expr
opt_clean
aigmap
write_aiger -map $out/miter.map $out/miter.aig
EOF
nice -n 19 yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1
echo "rtl-match: miter written"

# sweep with ABC, then take each point left over to a BDD
nice -n 19 yosys-abc -c "read_aiger $out/miter.aig; strash; &get -n; &fraig -x -C 2000; &put; write_verilog $out/swept.v" \
    > "$out/abc.log" 2>&1
python3 - "$out" <<'EOF'
import re
import subprocess
import sys

out = sys.argv[1]
names = {}
for line in open(out + "/miter.map"):
    parts = line.split()
    if parts[0] == "output":
        names[int(parts[1])] = parts[3]

# read which compare outputs the sweep left constant high
def constant_high(path):
    text = open(path).read()
    return {int(m.group(1)) for m in re.finditer(r"assign\s+po(\d+)\s*=\s*1'b1\s*;", text)}

swept = constant_high(out + "/swept.v")
count = len(re.findall(r"assign\s+po\d+\s*=", open(out + "/swept.v").read()))
points = [index for index in range(count) if names.get(index) != "trigger"]
for index in points:
    names.setdefault(index, "cmp_output %d" % index)
left = [index for index in points if index not in swept]
print("rtl-match: %d of %d compare points proved by SAT sweeping" % (len(points) - len(left), len(points)))

open_points = []
for index in left:
    cone = "%s/cone_%d.v" % (out, index)
    command = "read_aiger %s/miter.aig; strash; cone -O %d; collapse; print_stats" % (out, index)
    verdict = "undecided"
    try:
        run = subprocess.run(["nice", "-n", "19", "yosys-abc", "-c", command], capture_output=True, text=True, timeout=600)
        edges = re.search(r"edge\s*=\s*(\d+)", run.stdout)
        if edges and int(edges.group(1)) > 0:
            verdict = "differs"
        elif edges:
            # a constant compare output is proved only when it is constant high
            command += "; strash; write_verilog " + cone
            subprocess.run(["nice", "-n", "19", "yosys-abc", "-c", command], capture_output=True, timeout=600)
            verdict = "proved" if index in constant_high(cone) else "differs"
    except subprocess.TimeoutExpired:
        pass
    print("rtl-match: %-60s %s (BDD)" % (names[index][4:], verdict))
    if verdict != "proved":
        open_points.append("%s %s" % (verdict, names[index][4:]))

with open(out + "/open.txt", "w") as handle:
    handle.write("".join(name + "\n" for name in open_points))
if open_points:
    print("rtl-match: FAIL, %d of %d compare points differ or are undecided, see %s/open.txt" % (len(open_points), len(points), out))
    sys.exit(1)
print("rtl-match: PASS, all %d compare points proved" % len(points))
EOF
