#!/usr/bin/env bash
# Runs one level's OpenROAD flow, redoing only the stages whose inputs changed in content.
# usage: flow.sh LEVEL MAKE-ARGUMENTS...
set -u
cd "$(dirname "$0")/.."
level=$1
shift

# A run of a script on existing results (make ... run) reads them only, so it neither checks nor stamps.
readonly_run=0
for argument in "$@"; do
  [ "$argument" = run ] && readonly_run=1
done

[ $readonly_run = 1 ] || python3 scripts/flow_stamp.py check "$level" || exit 1
# The platform's stages are written for one job: under a parent's -j, its copy rules run ahead of the
# steps that make their sources (2_floorplan.sdc before 2_1_floorplan.sdc), so it always runs with -j1.
make -j1 --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
  DESIGN_CONFIG="$PWD/flow/lti_$level/config.mk" WORK_HOME="$PWD/build/flow/lti_$level" \
  DONT_USE_CELLS="$LTI_DONT_USE" "$@"
status=$?
[ $readonly_run = 1 ] || python3 scripts/flow_stamp.py record "$level"
exit $status
