#!/bin/bash
# Usage: [NEW_COMMIT=C] tools/equiv_release.sh MODULE BASE_COMMIT [PARAMETER=VALUE...]
# Proves MODULE of the working tree's RTL, or of commit NEW_COMMIT's, equal to MODULE of BASE_COMMIT's RTL in the
# functional mode.
set -euo pipefail
module=$1 base=$2
shift 2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder, inputs one below.
new_commit=${NEW_COMMIT:-}
work=$(realpath -m build/equiv_release/$module${new_commit:+.$new_commit})
rm -rf "$work"
mkdir -p "$work/in" "$work/base" "$work/new"
git archive "$base" rtl | tar -x -C "$work/base"
if [ -n "$new_commit" ]; then
  git archive "$new_commit" rtl | tar -x -C "$work/new" --strip-components=1
else
  cp rtl/*.v "$work/new/"
fi
libs=()
for vt in LVT RVT; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_${vt}_SS_nldm_2[12]*.lib.gz "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib")
  done
done
lib_args=$(printf -- '--lib %s ' "${libs[@]}")

# WRAPPERS
# Both sides stand under equiv_top with the new module's ports and the given parameters. The base module leaves
# unconnected what it does not have (scan_en), which the job holds at 0.
python3 - "$module" "$work" "$@" <<'PY'
import re, sys
module, work = sys.argv[1:3]
overrides = dict(item.split('=', 1) for item in sys.argv[3:])

def header(path):
    text = open(path).read()
    match = re.search(r'\bmodule\s+' + module + r'\b(.*?\));', text, re.S)
    if not match:
        sys.exit(f'equiv_release: no module {module} in {path}')
    body = match.group(1)
    parameters = re.findall(r'\bparameter\s+(?:integer\s+)?(\w+)\s*=\s*([^,\)]+)', body)
    ports = re.findall(r'\b(?:input|output)\s+(?:wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)', body)
    return body, parameters, ports

new_body, new_parameters, new_ports = header(f'{work}/new/{module}.v')
base_body, base_parameters, base_ports = header(f'{work}/base/rtl/{module}.v')
missing = [port for port in base_ports if port not in new_ports]
if missing:
    sys.exit(f'equiv_release: ports of the base that the new module lacks: {missing}')
for name, value in new_parameters:
    if name in overrides:
        new_body = re.sub(r'(\bparameter\s+(?:integer\s+)?' + name + r'\s*=\s*)[^,\)]+', r'\g<1>' + overrides[name], new_body)

def wrapper(ports, parameters):
    passed = ', '.join(f'.{name}({name})' for name, _ in parameters)
    connections = ',\n    '.join(f'.{port}({port})' for port in ports)
    setting = f' #({passed})' if passed else ''
    return f'module equiv_top{new_body};\n  {module}{setting} u_unit (\n    {connections}\n  );\nendmodule\n'

open(f'{work}/new/equiv_top.v', 'w').write(wrapper(new_ports, new_parameters))
open(f'{work}/base/rtl/equiv_top.v', 'w').write(wrapper(base_ports, base_parameters))
PY

# REFERENCE AND NETLIST
gatesyn ref --top equiv_top --threads "$threads" $lib_args --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "$work"/base/rtl/*.v > "$work/ref.log" 2>&1
gatesyn --top equiv_top --threads "$threads" $lib_args --same-polarity --registers keep \
  --dont-use 'DFFHQx4*' -o "$work/in/net.v" "$work"/new/*.v > "$work/synth.log" 2>&1

constants=""
if grep -q '\bscan_en\b' "$work/new/equiv_top.v"; then
  constants="constants: {scan_en: 0}"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'equiv_top'
verilog_design2_top: 'equiv_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
$constants
reset: {rst_n: 0}
reset_cycles: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
JOB
cd "$work"
eqcheck --config job.yaml
