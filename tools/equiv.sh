#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL

set -u
work=$1
candidate=$2
name=$3
kit_libs=$4

# Check the inputs
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so everything lies one folder
# below the real working folder.
cd "$work" || exit 5
for file in in/ref.v in/ref.v.boxes "in/$candidate" stages/hints.lec; do
  [ -f "$file" ] || { echo "equiv: $work/$file is missing"; echo "FAIL equiv $name: missing input"; exit 5; }
done

# Write the job
# mode replace with free registers, because synthesis drops constant register bits. The unique case of the
# sequencer makes the reference hold x, so golden_x is dont_care. With two clocks the pulse rule is off.
# scan_en is held at 0, and scan_out is off both sides.
job=job_$name.yaml
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$candidate', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'illiniza'"
  echo "verilog_design2_top: 'illiniza'"
  printf "liberty_files: ["
  separator=""
  for lib in $kit_libs; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${BUDGET_S:-540}"
  echo "report_json: 'report_$name.json'"
  echo "log_file: 'eqcheck_$name.log'"
} > "$job"

# Prove
echo "equiv: proving in/$candidate against the RTL in $work ($job)"
start=$SECONDS
eqcheck --config "$job" > "run_$name.out" 2>&1
status=$?
grep -o 'Verdict: .*' "run_$name.out" | cut -c1-600 || echo "equiv: no verdict line in $work/run_$name.out"
grep -o 'diagnosis: .*' "run_$name.out" | head -5 | cut -c1-300
echo "equiv: exit $status after $((SECONDS - start)) s"
if [ "$status" -eq 0 ]; then
  echo "PASS equiv $name: equal to the RTL"
else
  echo "FAIL equiv $name: exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run)"
fi
exit "$status"
