#!/bin/bash
# Workload throughput at both ends of the accepted resequencer depth range.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/depth
goal=99
period_ns=0.952
status=0
summary=""

for depth in 3 6; do
  dir=$work/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir/rtl"

  # copy of the RTL with the top's default changed
  cp "$root"/rtl/*.sv "$dir/rtl/"
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+RESEQ_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" \
    "$dir/rtl/aosta_pbuf.sv"
  if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+RESEQ_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$dir/rtl/aosta_pbuf.sv"; then
    echo "depth $depth: no default of RESEQ_DEPTH found to change in rtl/aosta_pbuf.sv"
    summary="$summary depth $depth: not built,"
    status=1
    continue
  fi

  # The C++ is compiled without optimization: it builds in well under a minute and runs in seconds.
  sources="$dir/rtl/pbuf_pkg.sv $(ls "$dir"/rtl/*.sv | grep -v '/pbuf_pkg\.sv$')"
  bench="$root/tb/pbuf_ref.sv $root/tb/pbuf_apb_master.sv $root/tb/aosta_pbuf_tb.sv"
  if ! verilator --binary --timing -Wno-fatal -j 4 -CFLAGS -O0 --top-module aosta_pbuf_tb \
      -Mdir "$dir/obj" -o sim $sources "$root"/tb/models/*.sv $bench > "$dir/build.log" 2>&1; then
    echo "depth $depth: build failed, see $dir/build.log"
    summary="$summary depth $depth: build failed,"
    status=1
    continue
  fi

  (cd "$root" && timeout 600 "$dir/obj/sim" +test=workload +period_ns=$period_ns) > "$dir/run.log" 2>&1
  figure=$(awk '$1 == "FIGURE" && $2 == "port_throughput_pct" {value = $3} END {print value}' "$dir/run.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/run.log" | tail -1)
  echo "depth $depth: port_throughput_pct ${figure:-missing}, ${verdict:-no verdict} (log $dir/run.log)"

  if [ -z "$figure" ] || ! awk -v value="$figure" -v goal=$goal 'BEGIN {exit !(value >= goal)}'; then
    status=1
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    status=1
  fi
  summary="$summary depth $depth: ${figure:-missing}%,"
done

if [ $status -eq 0 ]; then
  echo "RESEQ_DEPTH throughput: PASS (${summary# } goal $goal%)"
else
  echo "RESEQ_DEPTH throughput: FAIL (${summary# } goal $goal%)"
fi
exit $status
