#!/bin/sh
# Equivalence of a layout netlist against the RTL: WORK TOP NETLIST FILELIST LIBS PARAMETERS INCLUDES STAGES

# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -eu
work=$1 top=$2 netlist=$3 filelist=$4 libs=$5 parameters=$6 includes=$7 stages=$8
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

lib_flags=
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
param_flags=
for parameter in $parameters; do param_flags="$param_flags -G $parameter"; done
include_flags=
for dir in $includes; do include_flags="$include_flags -I $root/$dir"; done

# Reference from the RTL, without the scan outputs that the RTL ties low
files=$(sed "s#^#$root/#" "$filelist")
gatesyn ref --top "$top" $lib_flags $param_flags $include_flags --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files

# The netlist with its scan outputs turned into wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r'\s*scan_out,', '', head)
head = re.sub(r',\s*scan_out\)', ')', head)
body = re.sub(r'^(\s*)output(\s+\[\d+:0\])?\s+scan_out;', r'\1wire\2 scan_out;', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + sep + body)
PY

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
budget_wall_s: 1200
threads: 4
YAML
mkdir -p "$work/out"
cd "$work"
eqcheck --config job.yaml
