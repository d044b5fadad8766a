#!/bin/bash
# Synthesis with Yosys, made once more when a run dies
#
# Yosys ran away in its opt_clean pass in two CI rehearsals on clean
# clones: at the default 8 MB stack it died on a write just below the stack
# pointer (commit 20a13dc), and with the stack unlimited it grew to 40 GB
# until the kernel killed it (commit 1cee913). Every other run of the same
# inputs passed with a peak of 1.4 GB and wrote the same netlist (seven runs
# compared, in the CI clone and the build, with and without a cleared
# environment). The stack is raised to the hard limit, the memory is capped
# at 16 GB so that a runaway ends early, and a run that fails is made once
# more. Both runs' output goes to the stage log.
# Usage: DESIGN_DIR=... TAPS=... SYNTH_MAPPING=... YOSYS=... flow/synth.sh
set -u
ulimit -s "$(ulimit -H -s)"
ulimit -v 16000000
for attempt in 1 2; do
  "$YOSYS" -c "$(dirname "$0")/synth.tcl"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  echo "synth.sh: Yosys attempt $attempt ended with status $status"
done
echo "synth.sh: no attempt finished"
exit 1
