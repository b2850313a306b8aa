#!/bin/sh
# Equivalence of a layout netlist to the RTL, by eqcheck against gatesyn's reference.
# Usage: tools/eqcheck.sh NETLIST STAGES WORK
set -eu
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
root=$(pwd)
lib_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM

# eqcheck refuses linked paths and inputs in its own folder: inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: reference from ${FILELIST}"
gatesyn ref --top "$DESIGN" --remove-port scan_out --findings "$work/in/ref.found" \
  --lib "$lib_dir"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  --blackbox fakeregfile_64x64 --blackbox fakeram_256x64 --blackbox fakeram7_2048x39 \
  -o "$work/in/ref.v" $(sed -e 's@//.*@@' -e 's@#.*@@' "$root/$FILELIST") "$root"/rtl/models/fake*.v

# The reference has no scan outputs, so the netlist loses them too
echo "eqcheck: netlist $netlist"
sed -e ':join' -e 'N' -e '$!b join' -e 's/,\s*scan_out)/)/' \
    -e 's/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/' "$netlist" > "$work/in/net.v"

# Cell libraries of the slow corner, unpacked
libs=""
for lib in "$lib_dir"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* "$lib_dir"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*; do
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gzip -dc "$lib" > "$work/in/$name" ;;
    *) cp "$lib" "$work/in/$name" ;;
  esac
  libs="$libs'in/$name', "
done

cp -r "$stages" "$work/in/stages"

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then golden_x=dont_care; fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
echo "eqcheck: proving in $work"
eqcheck --config job.yaml
