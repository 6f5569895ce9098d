#!/usr/bin/env bash
# Equivalence of revision B's final netlist and revision A's

set -u
work=$1
kit_libs=$2

# Check the inputs
# The prover refuses paths through a symbolic link and inputs in its own folder.
cd "$work" || exit 5
for file in in/a.v in/b.v; do
  [ -f "$file" ] || { echo "equiv: $work/$file is missing"; echo "FAIL equiv revisions: missing input"; exit 5; }
done

# Write the job
# Both netlists come from one scan-stitched netlist, so registers pair one to one. The chains are held off
# with scan_en at 0 and test_mode at 0, and scan_out is off both sides.
job=job_revisions.yaml
{
  echo "input_paths: ['in/a.v', 'in/b.v']"
  echo "verilog_design1_top: 'illiniza'"
  echo "verilog_design2_top: 'illiniza'"
  printf "liberty_files: ["
  separator=""
  for lib in $kit_libs; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
  echo "]"
  echo "registers: paired"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${BUDGET_S:-540}"
  echo "report_json: 'report_revisions.json'"
  echo "log_file: 'eqcheck_revisions.log'"
} > "$job"

# Prove
echo "equiv: proving revision B against revision A in $work ($job)"
start=$SECONDS
eqcheck --config "$job" > run_revisions.out 2>&1
status=$?
grep -o 'Verdict: .*' run_revisions.out | cut -c1-600 || echo "equiv: no verdict line in $work/run_revisions.out"
echo "equiv: exit $status after $((SECONDS - start)) s"
if [ "$status" -eq 0 ]; then
  echo "PASS equiv revisions: B equal to A"
else
  echo "FAIL equiv revisions: exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run)"
fi
exit "$status"
