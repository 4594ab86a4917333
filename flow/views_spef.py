# =============================================================================
# views_spef.py  Net parasitics of the views against sign-off
# =============================================================================

import re

from views_rules import COLUMN, CUTS, SHEET

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}

class SpefError(Exception):
    pass


def unit_scale(words, table, path):
    if len(words) != 3 or words[2].upper() not in table:
        raise SpefError(f"{path}: unit {' '.join(words)!r} is not handled")
    return float(words[1]) * table[words[2].upper()]


def read_spef(path, want_nets=None):
    """Header, ports and per-net total capacitance (pF) and summed resistance (ohm)."""
    header = {}
    names = {}
    ports = {}
    nets = {}
    capacitance_scale = resistance_scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in HEADER:
                if section is not None:
                    raise SpefError(f"{path}:{number}: header line {key} after the header")
                header[key] = " ".join(words[1:])
                if key == "*C_UNIT":
                    capacitance_scale = unit_scale(words, CAPACITANCE_UNITS, path)
                elif key == "*R_UNIT":
                    resistance_scale = unit_scale(words, RESISTANCE_UNITS, path)
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unparsed line {line.strip()!r}")
                section = ("net", None)
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"capacitance": float(words[2]) * capacitance_scale, "resistance": 0.0, "parts": set()}
                nets[name] = net
            elif isinstance(section, tuple) and key in ("*CONN", "*CAP", "*RES"):
                net["parts"].add(key)
                section = "net", key
            elif key == "*END" and isinstance(section, tuple):
                section = "between"
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[names.get(key, key).replace("\\", "")] = words[1]
            elif section == ("net", "*CONN") and key in ("*I", "*P") and len(words) >= 3:
                pass
            elif section == ("net", "*CAP") and len(words) in (3, 4) and key.isdigit():
                pass
            elif section == ("net", "*RES") and len(words) == 4 and key.isdigit():
                net["resistance"] += float(words[3]) * resistance_scale
            else:
                raise SpefError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
    missing = [key for key in ("*DESIGN", "*C_UNIT", "*R_UNIT", "*DIVIDER") if key not in header]
    if missing or not names or not ports or not nets:
        raise SpefError(f"{path}: missing {missing or ''} {'' if names else 'name map '}"
                        f"{'' if ports else 'ports '}{'' if nets else 'nets'}".strip())
    incomplete = [name for name, net in nets.items() if net["parts"] != {"*CONN", "*CAP", "*RES"}]
    if incomplete:
        raise SpefError(f"{path}: {len(incomplete)} nets lack a *CONN, *CAP or *RES section, such as {incomplete[0]}")
    return {"design": header["*DESIGN"].strip('"'), "ports": ports, "nets": nets}


# -----------------------------------------------------------------------------
# Comparison with sign-off
# -----------------------------------------------------------------------------
LONGEST_NETS = 100
SIGNAL_METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_CUTS = ["Via1", "Via2", "Via3", "Via4"]

# Both extractions read the flow's pattern rules, and both take capacitance
# to the corner by the kit decks' spread (sign-off 0.88 and 1.12, the views
# 0.882 and 1.120). They differ in how they find neighbours: on the long
# register port outputs the views' extractor finds more than twice sign-off's
# coupling (18 against 7 fF on cfg_rdata[28]), while ground capacitance
# agrees within 4%, which puts those nets up to 10% high. Short nets differ
# by up to a third and are not compared one by one.
CAPACITANCE_TOTAL = 0.03
CAPACITANCE_NET = 0.12

# Sign-off extracts once, with the rules' target wire resistance and the
# kit's maximum via resistance, and keeps that resistance at every corner.
# The views take the kit's corner values for both, so each wire or via part
# of a net is scaled by a known factor, and the net's ratio lies between the
# smallest and the largest factor of the signal layers. The margin beyond
# that band is left for the extractors' own geometry (where a wire ends under
# a via, how pieces are merged), which is not measured apart.
RESISTANCE_TOTAL = 0.05
RESISTANCE_NET = 0.10


def resistance_band(column):
    """Lowest and highest ratio of a corner's wire or via resistance over sign-off's."""
    factors = [SHEET[metal][COLUMN[column]] / SHEET[metal][COLUMN["nom"]] for metal in SIGNAL_METALS]
    factors += [CUTS[cut][COLUMN[column]] / CUTS[cut][COLUMN["max"]] for cut in SIGNAL_CUTS]
    return min(factors), max(factors)


def net_lengths(path):
    """Routed length of every net of a DEF, in um."""
    units = None
    lengths = {}
    name = None
    ended = False
    point = re.compile(r"RECT\s*\([^)]*\)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                break
        for line in layout:
            if line.startswith("END NETS"):
                ended = True
                break
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                lengths[name] = 0
                continue
            if name is None or not ({"ROUTED", "NEW", "FIXED"} & set(words[:3])):
                continue
            last = None
            for match in point.finditer(line):
                if match.group(1) is None:
                    continue
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None:
                    lengths[name] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
    if units is None or not lengths or not ended:
        raise SpefError(f"{path}: no units, no routed nets or no end of the NETS section")
    return {name: length / units for name, length in lengths.items()}


def compare(corner, column, view, signoff, lengths):
    """Failures and report lines of one corner's parasitics against sign-off."""
    low, high = resistance_band(column)
    failures = []
    lines = [f"{corner}: resistance band {low:.3f} to {high:.3f} of sign-off, "
             f"{RESISTANCE_TOTAL:.0%} beyond it in total and {RESISTANCE_NET:.0%} on a net; "
             f"capacitance within {CAPACITANCE_TOTAL:.0%} in total and {CAPACITANCE_NET:.0%} on a net", "",
             f"{'Net':<52} {'Length':>8} {'C view':>9} {'C signoff':>9} {'ratio':>6}"
             f" {'R view':>9} {'R signoff':>9} {'ratio':>6}",
             f"{'':<52} {'(um)':>8} {'(fF)':>9} {'(fF)':>9} {'':>6} {'(ohm)':>9} {'(ohm)':>9}"]

    def judge(label, capacitance, resistance, capacitance_limit, resistance_limit):
        if abs(capacitance - 1) > capacitance_limit:
            failures.append(f"{label}: capacitance {capacitance:.3f} of sign-off")
        if not low * (1 - resistance_limit) <= resistance <= high * (1 + resistance_limit):
            failures.append(f"{label}: resistance {resistance:.3f} of sign-off")

    missing = sorted(set(signoff) ^ set(view))
    if missing:
        failures.append(f"{len(missing)} nets are in only one extraction, such as {missing[0]}")
    longest = sorted((name for name in signoff if name in view and name in lengths),
                     key=lambda name: (-lengths[name], name))[:LONGEST_NETS]
    if len(longest) < LONGEST_NETS:
        failures.append(f"only {len(longest)} nets of the layout are in both extractions")
    ratios = {"capacitance": [], "resistance": []}
    for name in longest:
        a, b = view[name], signoff[name]
        if b["capacitance"] <= 0 or b["resistance"] <= 0:
            failures.append(f"{name}: no capacitance or resistance in sign-off's extraction")
            continue
        capacitance = a["capacitance"] / b["capacitance"]
        resistance = a["resistance"] / b["resistance"]
        ratios["capacitance"].append(capacitance)
        ratios["resistance"].append(resistance)
        judge(name, capacitance, resistance, CAPACITANCE_NET, RESISTANCE_NET)
        lines.append(f"{name[:52]:<52} {lengths[name]:8.0f} {a['capacitance'] * 1e3:9.2f} {b['capacitance'] * 1e3:9.2f}"
                     f" {capacitance:6.3f} {a['resistance']:9.1f} {b['resistance']:9.1f} {resistance:6.3f}")

    totals = {}
    for label, nets in (("view", view), ("signoff", signoff)):
        totals[label] = (sum(net["capacitance"] for net in nets.values()), sum(net["resistance"] for net in nets.values()))
    capacitance = totals["view"][0] / totals["signoff"][0]
    resistance = totals["view"][1] / totals["signoff"][1]
    judge("whole design", capacitance, resistance, CAPACITANCE_TOTAL, RESISTANCE_TOTAL)
    failures.sort(key=lambda failure: not failure.startswith("whole design"))
    lines += [f"{'whole design, ' + str(len(view)) + ' nets':<52} {'':>8} {totals['view'][0]:9.1f}"
              f" {totals['signoff'][0]:9.1f} {capacitance:6.3f} {totals['view'][1] / 1e3:9.1f}"
              f" {totals['signoff'][1] / 1e3:9.1f} {resistance:6.3f}",
              f"{'':<52} {'':>8} {'(pF)':>9} {'(pF)':>9} {'':>6} {'(kohm)':>9} {'(kohm)':>9}", ""]
    summary = (f"total C {capacitance:.3f} and R {resistance:.3f} of sign-off; {len(ratios['capacitance'])} longest nets "
               f"C {min(ratios['capacitance'], default=0):.3f} to {max(ratios['capacitance'], default=0):.3f}, "
               f"R {min(ratios['resistance'], default=0):.3f} to {max(ratios['resistance'], default=0):.3f} "
               f"(R band {low:.3f} to {high:.3f})")
    return failures, summary, lines

