#!/bin/bash
# =============================================================================
# power_split.sh  Workload power in an echo window and in the gap after it
# =============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
work=$root/build/power
signoff=${SIGNOFF:-signoff}
jobs=${JOBS:-4}
mkdir -p "$work"

# Times of the first window, and of the gap up to the second
times=$("$here/windows.sh") || { echo "$times"; exit 1; }
read -r first_start first_end <<< "$(echo "$times" | awk '$1 == "WINDOW" {print $2, $3; exit}')"
second_start=$(echo "$times" | awk '$1 == "WINDOW" {count++; if (count == 2) {print $2; exit}}')
if [ -z "$first_start" ] || [ -z "$second_start" ]; then
  echo "FAIL power split: the workload shows fewer than two windows"
  exit 1
fi

# One configuration for each interval, the project's own with a window
# on its power check
write_config() {
  python3 - "$root/signoff/chn.toml" "$work/chn_$1.toml" "$1" "$2" "$3" <<'END'
import sys
source, target, name, start, end = sys.argv[1:]
text = open(source).read()
if text.count("[power]\n") != 1 or 'include = "signoff/chn.limits.toml"' not in text:
    sys.exit(f"{source}: no single [power] table or no include of the limits")
text = text.replace("[power]\n", f"[power]\nfrom_ns = {start}\nto_ns = {end}\n", 1)
text = text.replace('include = "signoff/chn.limits.toml"', 'include = "signoff/chn.limits.toml"\nname = "chn"', 1)
with open(target, "w") as handle:
    handle.write(f"# Written by checks/power/power_split.sh: {name}, {start} to {end} ns\n" + text)
END
}
write_config window "$first_start" "$first_end" || exit 1
write_config gap "$first_end" "$second_start" || exit 1

status=0
for part in window gap; do
  (cd "$root" && "$signoff" run "build/power/chn_$part.toml" --only power -j "$jobs" \
     --out "build/signoff/power-$part" > "$work/$part.log" 2>&1) &
done
wait
for part in window gap; do
  if ! grep -q '^PASS  power' "$work/$part.log"; then
    echo "FAIL power split: the $part's power run did not pass, see $work/$part.log"
    status=1
    continue
  fi
  python3 "$here/power_table.py" "$root/build/signoff/power-$part" || status=1
done
exit $status
