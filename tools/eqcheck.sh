#!/bin/sh
# Equivalence by eqcheck, in two steps that chain to the RTL:
#   tools/eqcheck.sh rtl LEVEL NETLIST STAGES WORK "PARAMETERS" RTL...   RTL against the synthesized netlist
#   tools/eqcheck.sh netlist LEVEL GOLDEN NETLIST WORK                  synthesized against laid-out netlist,
#                                                                       scan chains aside
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Only exit 0 is a proof.
set -e
step=$1 level=$2
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

libs=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
  done
  libs="$libs $(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)"
done
libs="$libs $(ls $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib"
lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list'$lib', "
done

case $step in
  rtl)
    netlist=$(realpath $3) stages=$(realpath $4) work=$5 parameters=$6
    shift 6
    rtl=""
    for file in "$@"; do
      rtl="$rtl $(realpath $file)"
    done
    ;;
  netlist)
    golden=$(realpath $3) netlist=$(realpath $4) work=$5
    ;;
  *)
    echo "unknown step $step" >&2
    exit 5
    ;;
esac

mkdir -p $work
work=$(realpath $work)
rm -rf $work/in $work/report.json $work/eqcheck.work.*
mkdir -p $work/in
cd $work
cp $netlist in/netlist.v

if [ $step = rtl ]; then
  generics=""
  for parameter in $parameters; do
    generics="$generics -G $parameter"
  done
  gatesyn ref --top $level $lib_flags $generics -o in/ref.v --findings in/findings.txt $rtl > ref.log 2>&1
  cp -r $stages in/stages

  # An x in the reference (an index past the end, say) lets the netlist take any value there.
  golden_x=free
  if grep -Eq "^(x|undriven|full_case|parallel_case) " in/findings.txt; then
    golden_x=dont_care
  fi

  cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
hints: ['in/stages']
budget_wall_s: 1200
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
else
  # Layout keeps every register and its name, so the second step pairs them one to one. The
  # chains drive scan_out only in the layout, so both copies keep it as an inner net, and
  # scan_enable is held low. Each lockup latch becomes a wire in the copy, because it has no
  # partner and with scan_enable low nothing reads it.
  cp $golden in/golden.v
  for file in in/golden.v in/netlist.v; do
    python3 - $file <<'EDIT'
import re
import sys
path = sys.argv[1]
text = open(path).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
def as_wire(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    return f"assign {pins['Q']} = {pins['D']};"
text = re.sub(r"DLLx\d_ASAP7_75t_\w+\s+scan_lockup\w*\s*\((.*?)\);", as_wire, text, flags=re.S)
open(path, "w").write(text)
EDIT
  done
  cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/netlist.v']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
registers: paired
constants: {scan_enable: 0}
clock: ['clk', 'ring_clk']
control_rule: off
ignored_cells: ['TAPCELL_ASAP7_75t_L']
budget_wall_s: 600
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
fi

eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 run.log
