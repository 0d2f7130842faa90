#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL
set -euo pipefail

scan=0
if [[ ${1:-} == --scan ]]; then
    scan=1
    shift
fi
if [[ $# -ne 4 ]]; then
    echo "usage: run.sh [--scan] WORK_DIR REFERENCE NETLIST STAGES" >&2
    exit 2
fi
tools=$(cd "$(dirname "$0")" && pwd)
reference=$(realpath "$2")
netlist=$(realpath "$3")
stages=$(realpath "$4")

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $3 against the RTL in $work"

# Copy the inputs one folder below
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"
if [[ $scan == 1 ]]; then
    python3 "$tools/prepare_netlist.py" --drop-port scan_out "$netlist" "$work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Prove with the reference's x free, so that the netlist has to agree whatever an x holds. The reference still
# writes an x as the default of a register's input select wherever its enable is off; those cannot reach a
# register, and they are listed here for the log.
golden_x=free
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$reference.findings" || true)
if [[ -n $open_values ]]; then
    echo "equivalence: the reference names open values, proved with golden_x free:"
    echo "$open_values" | head -20
fi

# Write the job
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@GOLDEN_X@|$golden_x|" "$tools/job.yaml.in" > "$work/job.yaml"
if [[ $scan == 1 ]]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# Only exit 0 passes; 2 is no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict|differen" eqcheck.out | tail -5
echo "equivalence: eqcheck exit $status"
exit $status
