#!/bin/bash
# =============================================================================
# placed_netlist.sh  Verilog netlist of the placed database
# =============================================================================
#
# placed_netlist.sh OUTPUT

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
output=${1:?usage: placed_netlist.sh OUTPUT}
# LAYOUT_DATABASE names another layout, such as an ECO's final one
database=${LAYOUT_DATABASE:-$root/build/flow/results/ihp-sg13g2/chn_top/base/3_place.odb}

# A value of the tool settings
setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "show-$1" <<'END'
show-%:
	@echo $($*)
END
}

if [ ! -f "$database" ]; then
  echo "No placed database $database: the layout flow must run through placement first."
  exit 1
fi
if [ -f "$output" ] && [ "$output" -nt "$database" ]; then
  exit 0
fi

layout_tool=${OPENROAD_EXE:-$(setting OPENROAD_EXE)}
if [ -z "$layout_tool" ]; then
  echo "The tool settings name no layout tool."
  exit 1
fi

# Checks may run side by side, so each writes its own copy and renames it.
mkdir -p "$(dirname "$output")"
partial=$output.$$
LAYOUT_DB=$database LAYOUT_NETLIST=$partial \
  "$layout_tool" -no_init -no_splash -exit "$here/write_netlist.tcl" || exit 1
mv "$partial" "$output"
