#!/usr/bin/env bash
# Equivalence of the latest netlist with the RTL
set -euo pipefail

build=${BUILD:-build}/llrb
threads=${THREADS:-4}
budget=${EQ_BUDGET_S:-1800}
parameters=${SYNTH_PARAMETERS:-}

# Pick the latest netlist, the placed one with its scan chains once it exists
netlist=${1:-}
if [ -z "$netlist" ]; then
  for netlist in $build/4_place.v $build/3_place.v $build/1_synth.v; do
    [ -f "$netlist" ] && break
  done
fi
[ -f "$netlist" ] || { echo "eqcheck: no netlist at $netlist" >&2; exit 1; }
echo "eqcheck: proving $netlist"

# Work in the real folder, since eqcheck refuses paths through links
work=$(realpath -m "${EQ_WORK:-$build/eqcheck}")
stages=${EQ_STAGES-$build/synth/stages}
rm -rf "$work"
mkdir -p "$work/in"
libs=$(realpath "$build/lib")

# Write the reference without the scan outputs
gatesyn tools/reference.tcl reference="$work/in/ref.v" libs="$libs" ${parameters:+parameters="$parameters"} ${SOURCES:+sources="$SOURCES"}

# Show what the reference leaves open
# Findings of x, undriven nets or full and parallel cases would need golden_x: dont_care in the job.
grep -Ev '^(wire|memory|module|file|box) ' "$work/in/ref.v.found" || true

# Copy the netlist without the scan outputs
python3 tools/remove_ports.py --top llrb --port scan_out "$netlist" "$work/in/net.v"

# Copy the synthesis stages as hints, unless EQ_STAGES is set empty
hints=""
if [ -n "$stages" ] && [ -f "$stages/ladder.txt" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi

# Write the job
lib_list=$(ls "$libs"/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
sed -e "s|@LIBS@|$lib_list|" -e "s|@HINTS@|$hints|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  tools/eqcheck.yaml > "$work/job.yaml"

# Prove
cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $((SECONDS - start)) s, log in $work/eqcheck.log"
exit $status
