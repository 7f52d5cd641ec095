#!/usr/bin/env bash
# Equivalence of a level's placed or routed database with its RTL
set -euo pipefail

top=${EQUIV_TOP:?}
database=$(realpath "${EQUIV_DB:?}")
sources=$(realpath ${EQUIV_SOURCES:?})
libraries=${EQUIV_LIBS:?}
remove_ports=${EQUIV_REMOVE_PORTS:-}
clocks=${EQUIV_CLOCKS:-clk}
constants=${EQUIV_CONSTANTS:-}
threads=${EQUIV_THREADS:-1}
budget=${EQUIV_BUDGET:-1800}
project=$(cd "$(dirname "$0")/.." && pwd -P)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "${EQUIV_WORK:?}"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cd "$work"

# Netlist without the ports that the RTL ties off
NETLIST_DB=$database NETLIST_FILE=in/$top.v NETLIST_REMOVE_PORTS=$remove_ports \
  laypnr -no_init -no_splash -threads "$threads" -exit "$project/flow/write_netlist.tcl" > netlist.log \
  || { tail -20 netlist.log; exit 1; }

# Reference
reference_options=(--top "$top" --threads "$threads" --findings in/reference.findings -o in/reference.v)
for library in $libraries; do
  reference_options+=(--lib "$library")
done
for port in $remove_ports; do
  reference_options+=(--remove-port "$port")
done
gatesyn ref "${reference_options[@]}" $sources > reference.log 2>&1 \
  || { tail -20 reference.log; exit 1; }

# Job
quoted() {
  local word list=""
  for word in "$@"; do
    list+="${list:+, }'$word'"
  done
  echo "$list"
}
if [ -n "$constants" ]; then
  held="s|@CONSTANTS@|$constants|"
else
  held="/@CONSTANTS@/d"
fi
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quoted $libraries)|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "$held" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$project/tools/eqcheck.yaml.in" > job.yaml

# Only exit 0 is a pass. A real difference can also end as 2 (no answer).
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Found difference\|suspect:' eqcheck.out | head -4 | cut -c1-300 || true
grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: $top fails, eqcheck exit $status (see $work/out/eqcheck.log)"
  exit 1
fi
echo "equivalence: $top passes"
