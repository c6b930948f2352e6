#!/usr/bin/env bash
# ============================================================================
# run.sh
# One equivalence run of a netlist against the RTL
# ============================================================================
set -euo pipefail

# Words: run folder, netlist, reference, stages folder, threads, budget in
# seconds, then the Liberty files
run_dir=$1
netlist=$2
reference=$3
stages=$4
threads=$5
budget=$6
shift 6
liberty=$(printf "'%s', " "$@")
liberty=${liberty%, }
here=$(cd "$(dirname "$0")" && pwd)

for input in "$netlist" "$reference" "$reference.boxes" "$stages/hints.lec"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: missing input $input" >&2
    exit 5
  fi
done

# Inputs one folder below the run
# The checker refuses a path through a symbolic link and any input in its
# working folder, so everything is copied below a real folder.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(cd "$run_dir" && pwd -P)
cp "$reference" "$run_dir/in/ref.v"
cp "$reference.boxes" "$run_dir/in/ref.v.boxes"
cp -rl "$stages" "$run_dir/in/stages" 2>/dev/null || cp -r "$stages" "$run_dir/in/stages"

# Scan outputs off the copy
tclsh "$here/drop_outputs.tcl" "$netlist" "$run_dir/in/net.v" scan_out

sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$here/job.yaml.in" > "$run_dir/job.yaml"

# Check
# The budget ends the search with no answer (exit 2). The timeout is a second
# stop for a hang outside the search, and also exits non-zero.
cd "$run_dir"
start=$(date +%s)
status=0
timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
echo "equivalence: $netlist, exit $status after $elapsed s"
if [ "$status" -eq 0 ] && ! grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out; then
  echo "equivalence: exit 0 without a verdict of equivalence" >&2
  status=5
fi
exit "$status"
