#!/bin/sh
# Equivalence of a netlist with the RTL: equivalence.sh DIR NETLIST STAGES LIBERTY... -- RTL...
# The scan outputs are taken off both sides and scan_en is held low, as in functional use.
set -e
dir=$1
netlist=$2
stages=$3
shift 3
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift

rm -rf "$dir"
mkdir -p "$dir/in"
dir=$(realpath "$dir")
cp -r "$stages" "$dir/in/stages"
gatesyn ref --top tru $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) --remove-port scan_out \
  -o "$dir/in/ref.v" "$@" > "$dir/ref.log" 2>&1
awk '/^module / { header = 1 }
     header && /^ *scan_in,$/ && !done { held = $0; next }
     header && held != "" && /^ *scan_out\);$/ { sub(/,$/, ");", held); print held; held = ""; header = 0; done = 1; next }
     held != "" { print held; held = "" }
     /^ *output \[7:0\] scan_out;/ { sub(/output/, "wire") }
     { print }' "$netlist" > "$dir/in/net.v"

list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tru'
verilog_design2_top: 'tru'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'aclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, aresetn: 0}
reset_cycles: 12
hints: ['in/stages']
budget_wall_s: 1200
JOB
cd "$dir"
eqcheck --config job.yaml > eqcheck.log 2>&1
