#!/bin/bash
# =============================================================================
# run_equiv.sh  Netlist against RTL equivalence check
# =============================================================================
#
# run_equiv.sh synth [NETLIST]
# run_equiv.sh layout [DATABASE]

set -u

here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
kind=${1:-}
start=$SECONDS

fail() {
  echo "FAIL equiv ${kind:-?}: $*"
  exit 1
}

# Make variables of the tool settings
tool_setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "print-$1" <<'EOF'
print-%:
	@echo $($*)
EOF
}

# The furthest stage of the layout flow that is not older than the one before
last_layout() {
  local results=$root/build/flow/results/ihp-sg13g2/chn_top/base
  local chosen="" stage file
  for stage in 3_place 4_cts 5_route 6_final; do
    file=$results/$stage.odb
    [ -f "$file" ] || break
    if [ -n "$chosen" ] && [ "$file" -ot "$chosen" ]; then
      break
    fi
    chosen=$file
  done
  echo "$chosen"
}

# -----------------------------------------------------------------------------
# Input
# -----------------------------------------------------------------------------
case $kind in
  synth)  default_input=$root/build/synth/chn_top.v ;;
  layout) default_input=$(last_layout) ;;
  *)      fail "usage: run_equiv.sh synth|layout [INPUT]" ;;
esac

if [ $# -ge 2 ]; then
  input=$(realpath -e -- "$2" 2>/dev/null) || fail "no file $2"
  name=${EQUIV_NAME:-$kind-$(basename "${input%.*}")}
else
  input=$default_input
  name=$kind
fi
[ -n "$input" ] && [ -s "$input" ] || fail "no ${kind} input (${input:-no layout database})"
if [ "$kind" = layout ] && [ "${input##*.}" != odb ]; then
  fail "the layout input must be a database (.odb)"
fi

# -----------------------------------------------------------------------------
# Run folder
# -----------------------------------------------------------------------------
# The checker refuses paths through symbolic links, and build is one, so
# the run folder is named by its real path.
build=$(cd "$root/build" 2>/dev/null && pwd -P) || fail "no build folder"
run=$build/equiv/$name
rm -rf "$run"
mkdir -p "$run/in" || fail "cannot make $run"
echo "input: $input ($(date -u -r "$input" '+%Y-%m-%d %H:%M:%S'))" > "$run/run.log"

# -----------------------------------------------------------------------------
# RTL snapshot
# -----------------------------------------------------------------------------
# The reference is built from copies, so that an RTL edit during the run
# cannot reach it and the run folder shows what was proved.
top=$(python3 - "$root" "$run/in" <<'EOF'
import json
import os
import shutil
import sys

root, target = sys.argv[1], sys.argv[2]
with open(os.path.join(root, os.environ.get("DESIGN_JSON", "designs/chn-standard.json"))) as handle:
    design = json.load(handle)

lines = []
for folder in design.get("inc") or []:
    shutil.copytree(os.path.join(root, folder), os.path.join(target, folder), dirs_exist_ok=True)
    lines.append("+incdir+" + os.path.join(target, folder))
for define in design.get("defines") or []:
    lines.append("+define+" + define)
for source in design["files"]:
    copy = os.path.join(target, source)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    shutil.copy2(os.path.join(root, source), copy)
    lines.append(copy)

with open(os.path.join(target, "rtl.f"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(design["top"])
EOF
) 2>> "$run/run.log" || fail "the design description or its sources could not be read"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Scan is inserted in the layout flow, so the scan outputs come off the
# layout netlist and off the reference. The synthesized netlist keeps them.
removed_outputs=""
if [ "$kind" = synth ]; then
  cp "$input" "$run/in/net.v" || fail "cannot copy $input"
else
  removed_outputs="scan_out"
  layout_exe=$(tool_setting OPENROAD_EXE)
  [ -n "$layout_exe" ] || fail "the tool settings name no layout tool"
  LAYOUT_DB=$input \
  LAYOUT_NETLIST=$run/$top.v \
  COPY_NETLIST=$run/in/net.v \
  REMOVED_OUTPUTS=$removed_outputs \
    "$layout_exe" -no_init -no_splash -exit "$here/write_netlist.tcl" \
    > "$run/netlist.log" 2>&1 \
    || fail "the layout netlist was not written (see $run/netlist.log)"
  [ -s "$run/in/net.v" ] || fail "the layout netlist is empty"
fi

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Tool hooks sit in tools/ under the name of their tool.
checker=$(tool_setting EQUIV_EXE)
hook=$root/tools/$(basename "${checker:-none}")/equiv.sh
[ -x "$hook" ] || fail "no hook for the equivalence checker ($hook)"

EQUIV_TOP=$top \
EQUIV_SYNTH_DIR=$root/build/synth \
EQUIV_REMOVED_OUTPUTS=$removed_outputs \
  "$hook" "$kind" "$run" > "$run/verdict.txt" 2>> "$run/run.log"
status=$?
verdict=$(tail -n 1 "$run/verdict.txt")
elapsed=$((SECONDS - start))
echo "status $status after $elapsed s: $verdict" >> "$run/run.log"

shown=${input#$root/}
shown=${shown/#$build\//build/}
if [ "$status" -eq 0 ] && [ -n "$verdict" ]; then
  echo "note: $verdict"
  echo "PASS equiv $kind: $shown equals the RTL ($elapsed s)"
  exit 0
fi

# Most failures come from an input built before the last RTL edit
newer=""
while read -r source; do
  if [ -f "$source" ] && [ "$source" -nt "$input" ]; then
    newer="$newer ${source#$run/in/}"
  fi
done < "$run/in/rtl.f"
if [ -n "$newer" ]; then
  echo "note: the input is older than$newer"
fi
fail "$shown: ${verdict:-no verdict} ($elapsed s, see build/${run#$build/})"
