#!/usr/bin/env bash
# Equivalence of one level's netlist with its RTL, run by make equivalence-LEVEL
set -euo pipefail

root=$(pwd)
for name in LEVEL NETLIST HINTS RTL CLOCKS WORK LIBS REF EQUIV JOB THREADS WALL_S; do
  if [ -z "${!name:-}" ]; then echo "eqcheck: $name is not set"; exit 2; fi
done
for file in "$NETLIST" "$JOB" $RTL; do
  if [ ! -f "$file" ]; then echo "eqcheck: $file is missing"; exit 2; fi
done
if [ ! -d "$HINTS" ]; then echo "eqcheck: $HINTS is missing"; exit 2; fi

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

absolute() { for path in "$@"; do realpath "$path"; done; }
libs=$(absolute $LIBS)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
box_args=$(for block in ${BLACKBOXES:-}; do printf -- '--blackbox %s ' "$block"; done)

# Reference without the scan outputs, which only the stitched netlist drives
$REF --top "$LEVEL" $lib_args $box_args --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(absolute $RTL) > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "eqcheck: reference of $LEVEL failed"; exit 1; }
python3 "$root/tools/eqcheck/drop_ports.py" scan_out < "$NETLIST" > "$work/in/net.v"
cp -r "$HINTS" "$work/in/hints"

quoted() { local first=1; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; }
sed -e "s|@TOP@|$LEVEL|g" -e "s|@LIBS@|$(quoted $libs)|" -e "s|@CLOCKS@|$(quoted $CLOCKS)|" \
  -e "s|@THREADS@|$THREADS|" -e "s|@WALL_S@|$WALL_S|" "$JOB" > "$work/job.yaml"
# Several clocks: glitches and crossings are left to the crossing check of sign-off.
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then echo "control_rule: off" >> "$work/job.yaml"; fi

echo "eqcheck: $LEVEL, $(basename "$NETLIST") against the RTL"
status=0
(cd "$work" && $EQUIV --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
case $status in
  0) echo "eqcheck: $LEVEL equivalent" ;;
  1) echo "eqcheck: $LEVEL NOT equivalent, see $work/run.log"; exit 1 ;;
  2) echo "eqcheck: $LEVEL no answer (undecided counts as a failure), see $work/run.log"; exit 1 ;;
  *) echo "eqcheck: $LEVEL could not run (exit $status), see $work/run.log"; exit 1 ;;
esac
