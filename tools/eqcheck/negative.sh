#!/usr/bin/env bash
# ============================================================================
# negative.sh
# Equivalence must fail on a netlist with one gate changed
# ============================================================================
set -uo pipefail

# Words: as run.sh. REGISTERS picks the register behind the changed gate.
run_dir=$1
netlist=$2
registers=${REGISTERS:-u_lane*.u_pool.*}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$(dirname "$run_dir")"
mutated=$run_dir.mutated.v
tclsh "$here/mutate_gate.tcl" "$netlist" "$mutated" "$registers" || exit 1

shift 2

# The netlist as it is must pass first, so that the change alone makes the
# difference.
"$here/run.sh" "$run_dir.original" "$netlist" "$@" || exit 1

status=0
"$here/run.sh" "$run_dir" "$mutated" "$@" || status=$?

# A difference can end as exit 1, or as exit 2 when the search runs out of
# budget without a trace, and both fail the check. A pass, a refused input or
# a checker that could not run fails this test.
case $status in
  1|2)
    echo "negative: the changed netlist failed equivalence with exit $status, as it must"
    ;;
  *)
    echo "negative: the changed netlist gave exit $status, where 1 or 2 was expected" >&2
    exit 1
    ;;
esac
