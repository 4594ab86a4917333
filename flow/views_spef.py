#!/usr/bin/env python3
# =============================================================================
# views_spef.py  Net parasitics of the views against sign-off
# =============================================================================

import argparse
import re
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}
RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# Nets of the final layout, each with the reason it was picked
NETS = [
    ("clknet_9_1_0_clk", "clk tree, longest branch"),
    ("clknet_0_cfg_clk", "cfg_clk tree root"),
    ("clknet_leaf_483_clk", "clk leaf at the reference register"),
    ("net16924", "echo buffer 3 read address"),
    ("net19125", "replica store address"),
    ("net14770", "scan_in[0] across the block"),
    ("u_compressor.u_datapath.stage1_carry_i[4][26]", "compressor adder tree"),
    ("u_quantizer.q_credit", "quantizer credit"),
    ("u_fft.part_odd_i[25]", "FFT butterfly"),
    ("u_input.in_q[0]", "formatter input register"),
    ("u_packer.pending[3]", "packer, short"),
    ("u_polyphase.delay_q[48][4]", "polyphase delay line, short"),
]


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
# Comparison
# -----------------------------------------------------------------------------
def ratio(view, signoff):
    return f"{view / signoff:6.3f}" if signoff else "   n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "VIEW_SPEF", "SIGNOFF_SPEF"))
    options = parser.parse_args()

    lines = []
    for corner, view_path, signoff_path in options.pair:
        view = read_spef(view_path)["nets"]
        signoff = read_spef(signoff_path)["nets"]
        lines += [f"{corner}: {view_path} against {signoff_path}", "",
                  f"{'Net':<46} {'Picked as':<38} {'C view':>9} {'C signoff':>9} {'ratio':>6}"
                  f" {'R view':>9} {'R signoff':>9} {'ratio':>6}",
                  f"{'':<46} {'':<38} {'(fF)':>9} {'(fF)':>9} {'':>6} {'(ohm)':>9} {'(ohm)':>9}"]
        for name, reason in NETS:
            if name not in view or name not in signoff:
                lines.append(f"{name:<46} {reason:<38} not in {'the view' if name not in view else 'sign-off'}")
                continue
            a, b = view[name], signoff[name]
            lines.append(f"{name:<46} {reason:<38} {a['capacitance'] * 1e3:9.2f} {b['capacitance'] * 1e3:9.2f}"
                         f" {ratio(a['capacitance'], b['capacitance'])} {a['resistance']:9.1f}"
                         f" {b['resistance']:9.1f} {ratio(a['resistance'], b['resistance'])}")
        totals = {}
        for label, nets in (("view", view), ("signoff", signoff)):
            totals[label] = (sum(net["capacitance"] for net in nets.values()),
                             sum(net["resistance"] for net in nets.values()), len(nets))
        a, b = totals["view"], totals["signoff"]
        lines += [f"{'whole design, ' + str(a[2]) + ' and ' + str(b[2]) + ' nets':<46} {'':<38}"
                  f" {a[0]:9.1f} {b[0]:9.1f} {ratio(a[0], b[0])} {a[1] / 1e3:9.1f} {b[1] / 1e3:9.1f}"
                  f" {ratio(a[1], b[1])}",
                  f"{'':<46} {'':<38} {'(pF)':>9} {'(pF)':>9} {'':>6} {'(kohm)':>9} {'(kohm)':>9}", ""]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SpefError as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)
