#!/bin/bash
# Equivalence proof of one mutant unit

set -u
folder=$1
golden=$2
candidate=$3
boxes=$4
top=$5
hints=$6
coarse=$7
label=$8
equiv=${EQUIV:-eqcheck}

# Copy the inputs into the real folder, because the checker refuses paths through a symbolic link
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$candidate" "$folder/in/candidate.v"
cp "$boxes" "$folder/in/boxes.v"
hints=$(readlink -f "$hints")
cd "$(readlink -f "$folder")" || exit 1

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/boxes.v']"
  echo "  - ['in/candidate.v', 'in/boxes.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: ${MUTANT_RESET_CYCLES:-2}"
  echo "golden_x: free"
  # A reference of gatesyn ref holds word cells, a netlist does not
  if [ "$coarse" = yes ]; then
    echo "coarse_cells: true"
  fi
  echo "clock: ['clk']"
  echo "threads: ${MUTANT_THREADS:-3}"
  echo "budget_wall_s: ${MUTANT_WALL_S:-1800}"
  echo "report_json: report.json"
  echo "log_file: detail.log"
  echo "liberty_files:"
  printf "  - '%s'\n" ${MUTANT_LIBS}
  echo "hints: ['$hints']"
} > job.yaml

# Run the proof
# Only exit status 0 with an EQUIVALENT verdict passes, and only then is eqcheck.log written.
echo "Proving $label"
start=$(date +%s)
$equiv --config job.yaml > eqcheck.log.new 2>&1
status=$?
echo "$label: exit status $status after $(( $(date +%s) - start )) s"
grep -m1 'Verdict' eqcheck.log.new | cut -c1-200
if [ $status != 0 ]; then
  echo "FAIL: the check exited with status $status"
  exit 1
fi
if ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log.new; then
  echo "FAIL: no EQUIVALENT verdict"
  exit 1
fi
mv eqcheck.log.new eqcheck.log
