#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance of a routed block to its extraction."""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


# DEF ROUTES
KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "+", ";", "-", "(", ")", "*", "RECT", "MASK", "VIRTUAL",
            "SHAPE", "STRIPE", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "TIMING", "DIST", "NETLIST",
            "WEIGHT", "NONDEFAULTRULE", "TAPER", "TAPERRULE", "STYLE", "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN"}


def def_lengths(path):
    """Routed length per layer (um) and via count of every regular net."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    body = text[text.index("\nNETS "):]
    body = body[:body.index("END NETS")]
    lengths = {}
    for record in re.split(r"\n\s*- ", body)[1:]:
        tokens = record.replace("(", " ( ").replace(")", " ) ").split()
        net = tokens[0]
        counts = dict.fromkeys(LAYERS, 0.0)
        counts["vias"] = 0
        layer = None
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                if layer is None:
                    index = close + 1
                    continue
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in LAYERS:
                    counts[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
                index = close + 1
                continue
            if layer is not None and token not in KEYWORDS and not re.fullmatch(r"-?[\d.]+", token) and token != layer:
                counts["vias"] += 1
            index += 1
        lengths[net] = counts
    return lengths


# SPEF NETS
def spef_nets(path):
    """Total capacitance (pF, in the file's unit) and summed resistance (kohm) of every net."""
    nets = {}
    names = {}
    c_unit = 1.0
    r_unit = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif text.startswith("*R_UNIT"):
                value, unit = text.split()[1:3]
                r_unit = float(value) * {"KOHM": 1.0, "OHM": 1e-3}[unit.upper()]
            elif text.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and text.startswith("*") and not text.startswith("*D_NET"):
                parts = text.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                section = None
            if text.startswith("*D_NET"):
                _, key, total = text.split()[:3]
                net = names.get(key, key)
                nets[net] = [float(total) * c_unit, 0.0]
                section = None
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*CAP") or text.startswith("*CONN"):
                section = "other"
            elif text.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and text:
                fields = text.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_unit
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction")
    parser.add_argument("--min-length", type=float, default=50.0, help="um of route below which a net is left out")
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    extracted = spef_nets(args.spef)
    rows = []
    caps = []
    ress = []
    for net, by_layer in lengths.items():
        key = net.replace("\\", "")
        if key not in extracted:
            continue
        total = sum(by_layer[layer] for layer in LAYERS)
        if total < args.min_length:
            continue
        rows.append([by_layer[layer] for layer in LAYERS] + [by_layer["vias"]])
        caps.append(extracted[key][0])
        ress.append(extracted[key][1])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = np.array(rows)
    cap_fit, *_ = np.linalg.lstsq(matrix, np.array(caps), rcond=None)
    res_fit, *_ = np.linalg.lstsq(matrix, np.array(ress), rcond=None)
    print(f"nets fitted: {len(rows)} of {len(lengths)} routed, each with at least {args.min_length:.0f} um")
    print(f"{'layer':8} {'length (mm)':>12} {'C (fF/um)':>10} {'R (ohm/um)':>11}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {matrix[:, index].sum() / 1000:12.1f} {cap_fit[index] * 1000:10.4f} {res_fit[index] * 1000:11.4f}")
    print(f"{'via':8} {matrix[:, -1].sum():12.0f} {cap_fit[-1] * 1000:10.4f} {res_fit[-1] * 1000:11.4f}  (per via)")
    predicted = matrix @ cap_fit
    spread = np.abs(predicted - np.array(caps)) / np.maximum(np.array(caps), 1e-6)
    print(f"capacitance fit: median error {np.median(spread) * 100:.1f}%, 90th percentile {np.percentile(spread, 90) * 100:.1f}%")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {res_fit[index]:.5e} -capacitance {cap_fit[index]:.5e}")


if __name__ == "__main__":
    main()
