#!/bin/sh
# =============================================================================
# spare_faults.sh  Spare items seen failing on bad copies of a layout
# =============================================================================
#
# spare_faults.sh LAYOUT SITES WORK
#
# LAYOUT is the routed DEF, SITES the slice site list and WORK a folder for
# the bad copies and their reports.

set -u
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 3 ] || [ ! -r "$1" ]; then
  echo "usage: spare_faults.sh LAYOUT SITES WORK"
  exit 1
fi
layout=$1
sites=$2
work=$3
mkdir -p "$work"

# Targets of the faults: the first slice site, and the first leaf net of an
# SRAM capture group, which only a layout with the clock tree has
site=$(awk 'NR == 2 {print $2, $3}' "$sites")
group_net=$(grep -o -m1 -E '^ *- sram_clock_[0-9]+_leaf_0 ' "$layout" | awk '{print $2}')
if [ -z "$site" ] || [ -z "$group_net" ]; then
  echo "spare faults: no slice site in $sites or no SRAM group net in $layout"
  exit 1
fi

# Each fault: its name, the item that must fail, and the edit
status=0
while read -r fault item edit; do
  bad=$work/$fault.def
  report=$work/$fault.txt
  python3 "$here/spare_faults.py" "$layout" "$bad" $edit || exit 1
  "$here/check_floorplan.sh" --spares "$bad" "" "$sites" > "$report" 2>&1
  check=$?
  grep -E '^(PASS|FAIL) ' "$report"
  if [ $check -eq 0 ] || ! grep -q "^FAIL $item " "$report"; then
    echo "spare faults: $fault did not fail $item"
    status=1
  else
    echo "spare faults: $fault failed $item, as it must"
  fi
  rm -f "$bad"
done <<FAULTS
corner_cluster_removed spare_clusters --remove-cluster spare_c76
input_open             spare_ties     --open-input spare_c00_nand2_0/A
slice_site_taken       spare_sites    --move spare_c00_inv_0 $site
clock_on_sram_group    spare_clocks   --reconnect spare_c00_flop_0/CLK $group_net
reset_of_register_port spare_resets   --reconnect spare_c00_flop_0/RESET_B cfg_rst_n
version_bit_open       version_ties   --open-input u_regs.u_version.gen_bit\[1\].u_tie_high/L_HI
FAULTS
exit $status
