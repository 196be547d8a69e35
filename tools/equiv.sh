#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tools/equiv.sh NETLIST" >&2
  exit 2
fi
netlist=$1
top=${TOP:-aosta_pbuf}
lib_dir=${SYNTH_LIB_DIR:-build/synth/lib}
rtl_files=${RTL_FILES:?RTL_FILES must name the RTL, package first}
threads=${EQUIV_THREADS:-4}
hints=${EQUIV_HINTS:-}
tools_dir=$(cd "$(dirname "$0")" && pwd)

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || { echo "equiv: $tool not found" >&2; exit 5; }
done
[ -s "$netlist" ] || { echo "equiv: no netlist $netlist" >&2; exit 5; }

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with every input one level below.
work_link=${EQUIV_WORK:-build/equiv}
mkdir -p "$work_link"
work=$(realpath "$work_link")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# LIBRARIES
# The macros have no function in Liberty, so both sides compare them at their pins.
cell_libs=()
for lib in "$lib_dir"/asap7sc7p5t_*.lib "$lib_dir"/fakeram7_256x256.lib "$lib_dir"/fakeregfile_128x64.lib; do
  [ -s "$lib" ] || { echo "equiv: no library $lib" >&2; exit 5; }
  cell_libs+=("$(realpath "$lib")")
done
lib_flags=()
for lib in "${cell_libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in a scanned netlist, so both
# sides drop them and the job holds scan_en and scan_mode at 0.
parameter_flags=()
if [ -n "${RESEQ_DEPTH:-}" ]; then
  parameter_flags=(-G "RESEQ_DEPTH=$RESEQ_DEPTH")
fi
gatesyn ref --top "$top" "${lib_flags[@]}" "${parameter_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log" >&2
  echo "equiv: the reference was not written" >&2
  exit 4
}
python3 "$tools_dir/drop_port.py" "$netlist" "$work/in/net.v" "$top" scan_out

# Where the RTL leaves a value undefined (a read past the end of an array, an undriven bit), any value
# of the netlist is accepted there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

hint_line=""
if [ -n "$hints" ] && [ -d "$hints" ]; then
  cp -r "$hints" "$work/in/stages"
  hint_line="hints: ['in/stages']"
fi

# JOB
lib_list=$(printf "'%s', " "${cell_libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|$threads|" -e "s|@HINTS@|$hint_line|" "$tools_dir/equiv.yaml" > "$work/job.yaml"

# PROOF
echo "equiv: $netlist against the RTL (golden_x $golden_x), log in $work/eqcheck.log"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL, eqcheck exit $status" >&2
  exit 1
fi
echo "equiv: PASS"
