#!/usr/bin/env python3
"""Layer RC fitted to an extraction of the routed design

Reads the routed DEF and the nominal SPEF that flow/final.tcl writes, fits
the wire capacitance and resistance per unit length of each routing layer
to the extracted nets by least squares, and writes the estimate settings
for the placement and global-route stages (flow/layer_rc.tcl).
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
SLOW_SCALE = 1.12
TYPICAL_SCALE = 1.0
FAST_SCALE = 0.88


def read_def(path):
    """Return {net: (kind, {layer: um}, {cut: count})} for routed nets."""
    nets = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("fit_layer_rc: no UNITS line in the DEF")
    units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("fit_layer_rc: no NETS section in the DEF")
    for record in text[start:end].split("\n    - ")[1:]:
        name = record.split(None, 1)[0]
        kind = "CLOCK" if "+ USE CLOCK" in record else "SIGNAL"
        if "+ USE POWER" in record or "+ USE GROUND" in record:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        routed = record.find("+ ROUTED")
        if routed < 0:
            continue
        body = record[routed + len("+ ROUTED"):]
        for path_text in re.split(r"\bNEW\b", body):
            tokens = path_text.replace(";", " ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    closing = tokens.index(")", index)
                    coords = tokens[index + 1:closing]
                    x = coords[0]
                    y = coords[1]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    points.append((x, y))
                    index = closing + 1
                elif token == "RECT":
                    closing = tokens.index(")", index)
                    index = closing + 1
                elif token.startswith("+"):
                    break
                else:
                    cut = token.split("_")[0]
                    if cut in vias:
                        vias[cut] += 1
                    index += 1
            if layer in lengths:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        nets[name] = (kind, lengths, vias)
    return nets


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return {net: (total cap in pF, summed resistance in ohm)}."""
    names = {}
    values = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], unescape(parts[1]))
                values[net] = [float(parts[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None:
                parts = line.split()
                if len(parts) == 4:
                    values[net][1] += float(parts[3])
    return values


def fit(rows, targets):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    solution, residual, rank, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    if rank < matrix.shape[1]:
        sys.exit("fit_layer_rc: the nets do not span every layer")
    predicted = matrix @ solution
    error = numpy.sqrt(numpy.mean((predicted - vector) ** 2)) / numpy.mean(vector)
    return solution, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--out", default="flow/layer_rc.tcl")
    parser.add_argument("--source", default="", help="name of the run, written into the output")
    parser.add_argument("--min-length", type=float, default=50.0)
    args = parser.parse_args()

    print(f"fit_layer_rc: reading {args.def_file}")
    nets = read_def(args.def_file)
    print(f"fit_layer_rc: reading {args.spef_file}")
    extracted = read_spef(args.spef_file)

    # Collect long signal nets with both figures
    rows_c = []
    cap = []
    rows_r = []
    res = []
    usage = dict.fromkeys(LAYERS, 0.0)
    clock_length = 0.0
    clock_cap = 0.0
    clock_res = 0.0
    vias_per_um = 0.0
    for name, (kind, lengths, vias) in nets.items():
        if name not in extracted:
            continue
        total = sum(lengths.values())
        if total < args.min_length:
            continue
        c_pf, r_ohm = extracted[name]
        if kind == "CLOCK":
            clock_length += total
            clock_cap += c_pf
            clock_res += r_ohm
            continue
        rows_c.append([lengths[layer] for layer in LAYERS])
        cap.append(c_pf)
        rows_r.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
        res.append(r_ohm)
        for layer in LAYERS:
            usage[layer] += lengths[layer]
        vias_per_um += sum(vias.values())
    if len(cap) < 1000:
        sys.exit(f"fit_layer_rc: only {len(cap)} nets matched between the DEF and the SPEF")
    print(f"fit_layer_rc: {len(cap)} signal nets of {args.min_length:.0f} um or more")

    # Fit capacitance and resistance per layer
    c_fit, c_error = fit(rows_c, cap)
    r_fit, r_error = fit(rows_r, res)
    if min(c_fit) <= 0 or min(r_fit[:len(LAYERS)]) <= 0:
        sys.exit(f"fit_layer_rc: a fitted value is not positive: C {c_fit} R {r_fit}")
    print(f"fit_layer_rc: capacitance fit error {100 * c_error:.1f}%, resistance fit error {100 * r_error:.1f}%")

    # Average over the layers by the length routed on each
    length_total = sum(usage.values())
    share = {layer: usage[layer] / length_total for layer in LAYERS}
    signal_c = sum(share[layer] * c_fit[i] for i, layer in enumerate(LAYERS))
    signal_r = sum(share[layer] * r_fit[i] for i, layer in enumerate(LAYERS))
    via_r = numpy.mean(r_fit[len(LAYERS):]) * vias_per_um / length_total
    if clock_length == 0:
        sys.exit("fit_layer_rc: no clock nets found")

    # Write the settings
    with open(args.out, "w") as out:
        out.write("# Estimated wire RC per layer and corner\n")
        out.write(f"# Generated by flow/fit_layer_rc.py from the extraction of {args.source or args.def_file}.\n")
        out.write(f"# {len(cap)} signal nets fitted, capacitance error {100 * c_error:.1f}% rms, resistance error {100 * r_error:.1f}% rms.\n")
        out.write(f"# The slow corner takes {SLOW_SCALE}, the typical corner {TYPICAL_SCALE} and the fast corner {FAST_SCALE} times the nominal capacitance.\n")
        for corner, scale in (("slow", SLOW_SCALE), ("typ", TYPICAL_SCALE), ("fast", FAST_SCALE)):
            out.write(f"\n# Corner {corner}\n")
            for i, layer in enumerate(LAYERS):
                out.write(f"set_layer_rc -corner {corner} -layer {layer} -resistance {r_fit[i] / 1000:.5e} -capacitance {scale * c_fit[i]:.5e}\n")
            for i, cut in enumerate(CUTS):
                out.write(f"set_layer_rc -corner {corner} -via {cut} -resistance {r_fit[len(LAYERS) + i] / 1000:.5e}\n")
            out.write(f"set_wire_rc -corner {corner} -signal -resistance {(signal_r + via_r) / 1000:.5e} -capacitance {scale * signal_c:.5e}\n")
            out.write(f"set_wire_rc -corner {corner} -clock -resistance {clock_res / clock_length / 1000:.5e} -capacitance {scale * clock_cap / clock_length:.5e}\n")

    # Report the fit
    print(f"{'layer':8} {'share':>6} {'C fF/um':>8} {'R ohm/um':>9}")
    for i, layer in enumerate(LAYERS):
        print(f"{layer:8} {100 * share[layer]:5.1f}% {1000 * c_fit[i]:8.4f} {r_fit[i]:9.4f}")
    for i, cut in enumerate(CUTS):
        print(f"{cut:8} {'':6} {'':8} {r_fit[len(LAYERS) + i]:9.2f} ohm a cut")
    print(f"signal   {'':6} {1000 * signal_c:8.4f} {signal_r + via_r:9.4f} (vias included)")
    print(f"clock    {'':6} {1000 * clock_cap / clock_length:8.4f} {clock_res / clock_length:9.4f}")
    print(f"fit_layer_rc: wrote {args.out}")


if __name__ == "__main__":
    main()
