#!/bin/bash
# Usage: tools/equiv.sh LEVEL NETLIST STAGES RTL_FILES...
set -euo pipefail
level=$1 netlist=$2 stages=$3
shift 3
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below.
work=$(realpath -m build/$level/equiv)
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
libs=()
for vt in LVT RVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_${vt}_SS_nldm_2[12]*.lib.gz "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib")
  done
done

gatesyn ref --top "$level" --threads "$threads" $(printf -- '--lib %s ' "${libs[@]}") \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The netlist without its scan outputs, which the functional mode leaves unread.
python3 - "$netlist" "$work/in/net.v" "$level" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in head.group(1).split(',') if p.strip() and not p.strip().startswith('scan_out')]
text = text[:head.start(1)] + ', '.join(ports) + text[head.end(1):]
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text)
open(target, 'w').write(text)
PY

# Functional mode: scan_en held at 0. The RTL reads some arrays past their end, which the reference holds as x,
# so an x of the reference may take any value.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
echo "threads: $threads" >> job.yaml
eqcheck --config job.yaml
