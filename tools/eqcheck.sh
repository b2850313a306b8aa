#!/bin/sh
# Equivalence of a layout netlist to the RTL, by eqcheck against gatesyn's reference.
# Usage: tools/eqcheck.sh NETLIST STAGES WORK
# Environment: DESIGN, FILELIST, THREADS, PLATFORM_DIR; KEPT_CERT, the
# layout's kept certificate (tools/equivalence/LAYOUT.tar.xz); EQUIV_SEARCH=0
# checks the kept certificate alone, with no search after it.
set -eu
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
kept=${KEPT_CERT:-}
search_allowed=${EQUIV_SEARCH:-1}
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

# The hints are the last synthesis stage alone, with the memories' black boxes
# defined in it, and the ladder cut to that stage. The placed netlist keeps
# that stage's instance names, and the ladder maps each register to one of
# them with its polarity (every register is read from QN), so one step of the
# ladder relates all registers. With the stages as written, which define no
# memory, no stage is read and the search must find the relation itself; it
# found none in most searches. With every stage readable, the ladder's steps
# used up the budget before deciding a point.
last_stage=$(awk -F'\t' '$1 == "stage" { line = $0 } END { print line }' "$stages/ladder.txt")
last_file=$(printf '%s\n' "$last_stage" | cut -f3)
if [ -z "$last_file" ] || [ ! -f "$stages/$last_file" ]; then
  echo "eqcheck: no last stage in $stages/ladder.txt"
  exit 5
fi
mkdir -p "$work/in/hints"
cat "$stages/$last_file" "$work/in/ref.v.boxes" > "$work/in/hints/$last_file"
awk -F'\t' -v keep="$last_stage" '$1 != "stage" || $0 == keep' "$stages/ladder.txt" > "$work/in/hints/ladder.txt"
echo "eqcheck: hints from the stage $(printf '%s\n' "$last_stage" | cut -f2) of synthesis"

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then golden_x=dont_care; fi

# One claim for both jobs: the search job guides its search by the last stage
# of synthesis, and the check job, which eqcheck takes only without hints,
# replays a kept certificate against the same designs and libraries.
claim="input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}"
cat > "$work/job.yaml" <<JOB
$claim
hints: ['in/hints']
budget_wall_s: ${EQUIV_BUDGET_S:-300}
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
JOB
cat > "$work/check.yaml" <<JOB
$claim
threads: ${THREADS:-8}
report_json: report_kept.json
log_file: eqcheck_kept.log
JOB
cd "$work"
(cd in && md5sum ref.v ref.v.boxes net.v) > inputs.md5

# A certificate kept from an earlier search of the same netlist is replayed
# first. The checker accepts it only for the designs it was made for, so a
# changed netlist or reference fails here and goes on to a search.
status=2
if [ -n "$kept" ] && [ -f "$kept" ]; then
  echo "eqcheck: checking the kept certificate $kept"
  mkdir -p in/kept
  xz -dc "$kept" | tar xf - -C in/kept
  # The checksums only tell the reader; the checker decides
  kept_md5=${kept%.tar.xz}.md5
  if [ -f "$kept_md5" ]; then
    if cmp -s inputs.md5 "$kept_md5"; then
      echo "eqcheck: the inputs are those the certificate was kept for"
    else
      echo "eqcheck: the inputs differ from those the certificate was kept for:"
      diff "$kept_md5" inputs.md5 || true
    fi
  fi
  status=0
  eqcheck --config check.yaml --check in/kept || status=$?
  if [ -e eqcheck_kept.log ]; then tail -1 eqcheck_kept.log; fi
  if [ "$status" -eq 0 ]; then
    echo "eqcheck: exit 0, the kept certificate was accepted"
    exit 0
  fi
  echo "eqcheck: the kept certificate was not accepted (exit $status)"
elif [ -n "$kept" ]; then
  echo "eqcheck: no kept certificate at $kept"
fi
if [ "$search_allowed" = 0 ]; then
  echo "eqcheck: exit $status, no search asked for"
  exit "$status"
fi

echo "eqcheck: proving in $work"
# A search guided by the last stage has proved each layout's netlist in about
# 20 s. A search can still end with no answer (exit 2), so an undecided one
# is run again, up to three searches of EQUIV_BUDGET_S each. Only a
# certificate that the checker accepts (exit 0) passes: a difference (exit 1),
# a crash or a third undecided search fails the step. A passing search keeps
# its certificate, packed as certificate.tar.xz with the inputs' checksums
# beside it, for the layout's kept certificate.
status=2
search=0
while [ "$status" -eq 2 ] && [ "$search" -lt 3 ]; do
  search=$((search + 1))
  if [ "$search" -gt 1 ]; then
    echo "eqcheck: no answer (exit 2); its report is report_$((search - 1)).json, search $search of 3"
  fi
  status=0
  rm -rf "$work/kept"
  eqcheck --config job.yaml --keep "$work/kept" || status=$?
  if [ -e report.json ]; then cp report.json "report_$search.json"; fi
  if [ -e eqcheck.log ]; then mv eqcheck.log "eqcheck_$search.log"; fi
done
echo "eqcheck: exit $status after $search search(es)"
if [ "$status" -eq 0 ] && [ -d "$work/kept" ]; then
  tar cf - --sort=name --owner=0 --group=0 --numeric-owner --mtime=@0 -C "$work/kept" . | xz -9e -T1 > certificate.tar.xz
  cp inputs.md5 certificate.md5
  echo "eqcheck: certificate kept in $work/certificate.tar.xz"
fi
exit "$status"
