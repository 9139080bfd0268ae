#!/usr/bin/env bash
# Proves a netlist of ackee_dir equal to the RTL with eqcheck, scan held off.
# NETLIST comes without scan outputs (tools/eqcheck_netlist.tcl), and the
# reference from 'gatesyn ref' without them too.
# Usage: tools/eqcheck.sh NETLIST REFERENCE_DIR STAGES_DIR WORK_DIR LIBERTY...
set -euo pipefail

netlist=$1
reference_dir=$2
stages_dir=$3
work_dir=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"
cp "$reference_dir/reference.v" "$reference_dir/reference.v.boxes" "$work_dir/in/"
cp -r "$(realpath "$stages_dir")" "$work_dir/in/stages"

cp "$netlist" "$work_dir/in/netlist.v"

libraries=""
for library in "$@"; do
  libraries="$libraries'$(realpath "$library")', "
done
sed -e "s|@LIBERTY@|${libraries%, }|" "$(dirname "$0")/eqcheck_job.yaml" > "$work_dir/job.yaml"

cd "$work_dir"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml || status=$?
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the netlist differs from the RTL (see $work_dir/eqcheck.log)" ;;
  2) echo "equivalence: FAILED, no answer within the budget (see $work_dir/eqcheck.log)" ;;
  *) echo "equivalence: FAILED, eqcheck exit $status (see $work_dir/eqcheck.log)" ;;
esac
exit $status
