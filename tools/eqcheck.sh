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
budget_wall_s: ${EQUIV_BUDGET_S:-300}
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
echo "eqcheck: proving in $work"

# The search differs from run to run. On the same netlist it has proved
# this block in one to two and a half minutes, and has also ended with no
# answer (exit 2) after 523 s and 958 s, having found no relation between
# the registers. An undecided search is run again, up to three searches of
# EQUIV_BUDGET_S each. Only a certificate that the checker accepts (exit 0)
# passes: a difference (exit 1), a crash or a third undecided search fails
# the step.
status=2
search=0
while [ "$status" -eq 2 ] && [ "$search" -lt 3 ]; do
  search=$((search + 1))
  if [ "$search" -gt 1 ]; then
    echo "eqcheck: no answer (exit 2); its report is report_$((search - 1)).json, search $search of 3"
  fi
  status=0
  eqcheck --config job.yaml || status=$?
  if [ -e report.json ]; then cp report.json "report_$search.json"; fi
  if [ -e eqcheck.log ]; then mv eqcheck.log "eqcheck_$search.log"; fi
done
echo "eqcheck: exit $status after $search search(es)"
exit "$status"
