#!/usr/bin/env bash
# ============================================================================
# fold.sh
# Folded RTL against release 1.4's patched RTL
# ============================================================================
set -euo pipefail

# Words: step, build folder, then the step's own words
#   source FOLDER COMMIT                     release sources, patched
#   diff FOLDER                              release RTL against rtl/
#   equiv RUN NETLIST1 NETLIST2 THREADS BUDGET LIBERTY..
#   negative RUN NETLIST1 NETLIST2 THREADS BUDGET LIBERTY..
step=$1
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/.." && pwd)

# ----------------------------------------------------------------------------
# Release sources
# ----------------------------------------------------------------------------

# The release's RTL, synthesis rule, script and constraints, with its own RTL
# patch applied as its ECO build applies it. The copy is patched beside the
# old one and only changed files are replaced, so that synthesis reruns only
# after a real change.
release_source() {
  local folder=$1 commit=$2
  local release=$folder/release_1.4

  rm -rf "$release.new"
  mkdir -p "$release.new" "$release"
  git -C "$project" archive "$commit" rtl tools constraints eco/rtl.patch | tar -x -C "$release.new"
  (cd "$release.new" && patch -p1 --forward --no-backup-if-mismatch --reject-file=- < eco/rtl.patch)
  rsync -rc --delete "$release.new/" "$release/"
  rm -rf "$release.new"
  git -C "$project" rev-parse "$commit" > "$folder/release_1.4.commit"
}

# ----------------------------------------------------------------------------
# Text comparison
# ----------------------------------------------------------------------------

rtl_diff() {
  local folder=$1
  local status=0

  (cd "$folder/release_1.4" && diff -ruN rtl "$project/rtl") > "$folder/rtl.diff" || status=$?
  if [ "$status" -gt 1 ]; then
    echo "fold: diff could not compare the RTL (exit $status)" >&2
    exit 1
  fi
  cat "$folder/rtl.diff"
  echo "fold: release 1.4 ($(cat "$folder/release_1.4.commit")) patched, against $project/rtl"
  echo "fold: files that differ: $(grep -c '^diff ' "$folder/rtl.diff" || true), $(changed_lines "$folder/rtl.diff")"

  # Synthesis script
  (cd "$folder/release_1.4" && diff -u tools/synth.tcl "$project/tools/synth.tcl") > "$folder/synth.diff" || true
  cat "$folder/synth.diff"
  echo "fold: synthesis script against the release's: $(changed_lines "$folder/synth.diff")"
}

changed_lines() {
  awk '/^(\+\+\+|---) / { next }
       /^-/ { removed++ }
       /^\+/ { added++ }
       END { printf "lines taken out: %d, lines added: %d", removed, added }' "$1"
}

# ----------------------------------------------------------------------------
# Equivalence of the two netlists
# ----------------------------------------------------------------------------

# Registers are paired one to one by name and compared from the first frame,
# which is the strictest claim that the checker makes, since synthesis keeps
# every register with its RTL name and polarity in both netlists. Neither
# netlist has scan chains yet, so no input is held. Two clocks need
# control_rule off, and the pass line names it.
equiv_run() {
  local run_dir=$1 golden=$2 candidate=$3 threads=$4 budget=$5
  shift 5
  local liberty input status=0 start elapsed

  if [ "$#" -eq 0 ]; then
    echo "fold: no Liberty files given" >&2
    exit 5
  fi
  for input in "$golden" "$candidate" "$@"; do
    if [ ! -e "$input" ]; then
      echo "fold: missing input $input" >&2
      exit 5
    fi
  done
  liberty=$(printf "'%s', " "$@")
  liberty=${liberty%, }

  # The checker refuses a path through a symbolic link and any input in its
  # working folder, so both netlists are copied one folder below a real one.
  rm -rf "$run_dir"
  mkdir -p "$run_dir/in"
  run_dir=$(cd "$run_dir" && pwd -P)
  cp "$golden" "$run_dir/in/release.v"
  cp "$candidate" "$run_dir/in/folded.v"

  cat > "$run_dir/job.yaml" <<EOF
input_paths: ['in/release.v', 'in/folded.v']
verilog_design1_top: 'tau'
verilog_design2_top: 'tau'
liberty_files: [$liberty]
registers: paired
mode: strict
clock: ['clk', 'clk_csr']
control_rule: off
no_guess: true
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

  cd "$run_dir"
  start=$(date +%s)
  timeout --kill-after=30 $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
  elapsed=$(( $(date +%s) - start ))

  grep -h "Verdict:" eqcheck.out || tail -5 eqcheck.out
  echo "fold: $golden against $candidate, exit $status after $elapsed s"
  if [ "$status" -eq 0 ] && ! grep -q "Verdict: EQUIVALENT (exit 0)" eqcheck.out; then
    echo "fold: exit 0 without a verdict of equivalence" >&2
    status=5
  fi
  return "$status"
}

# One tie-low cell of the revision made a tie-high cell, as a metal-only fix
# would raise the revision from 1 to 3. The check must find the difference
# and give a trace of it. No answer within the budget is not enough here,
# because the changed bit reaches the held read data in one cycle.
negative_run() {
  local run_dir=$1 golden=$2 candidate=$3
  shift 3
  local changed=$run_dir.netlist.v status=0

  mkdir -p "$(dirname "$run_dir")"
  TIE_NAME='u_revision.g_bit[1].g_low.u_tie' perl -0777 -pe '
    $count = s/TIELOx1_ASAP7_75t_R(\s+\\\S*\Q$ENV{TIE_NAME}\E\s+\(\s*)\.L\(/TIEHIx1_ASAP7_75t_R$1.H(/g;
    END { exit($count == 1 ? 0 : 1) }
  ' "$candidate" > "$changed" || {
    echo "fold: no single tie-low cell of revision bit 1 in $candidate" >&2
    exit 1
  }
  echo "fold: revision bit 1 tied high in $changed"
  diff "$candidate" "$changed" || true

  equiv_run "$run_dir" "$golden" "$changed" "$@" || status=$?
  if [ "$status" -ne 1 ] || [ ! -s "$run_dir/difference.vcd" ]; then
    echo "fold: the changed netlist gave exit $status, where exit 1 with a trace was expected" >&2
    exit 1
  fi
  grep -h -i -A8 "difference\|counterexample" "$run_dir/eqcheck.out" | head -30 || true
  echo "fold: the changed netlist failed equivalence with exit 1 and a trace, as it must"
}

case $step in
  source)   release_source "$2" "$3" ;;
  diff)     rtl_diff "$2" ;;
  equiv)    shift; equiv_run "$@" ;;
  negative) shift; negative_run "$@" ;;
  *)        echo "fold: unknown step $step" >&2; exit 1 ;;
esac
