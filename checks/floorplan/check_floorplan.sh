#!/bin/sh
# =============================================================================
# check_floorplan.sh  Floorplan and scan check of a placed layout
# =============================================================================
#
# check_floorplan.sh [--spares] LAYOUT [OUTLINE [SITES]]
#
# LAYOUT is the placed DEF, or a database that CHECK_EXE can read. OUTLINE
# is the outline derivation that the floorplan step wrote, and SITES the
# slice site list of the placement step. --spares runs the spare cluster
# items alone, which also hold on the routed layout.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

script=$here/check_floorplan.tcl
if [ "${1:-}" = "--spares" ]; then
  script=$here/check_spares.tcl
  shift
fi

if [ $# -lt 1 ] || [ ! -r "$1" ]; then
  echo "FAIL layout: no readable layout given"
  exit 1
fi

CHECK_LAYOUT=$1 \
CHECK_OUTLINE=${2:-} \
CHECK_SLICE_SITES=${3:-} \
CHECK_CONFIG=$root/flow/config.mk \
  "${CHECK_EXE:-openroad}" -no_init -no_splash -exit "$script"
status=$?
if [ $status -ne 0 ]; then
  echo "Floorplan check failed (exit $status)."
fi
exit $status
