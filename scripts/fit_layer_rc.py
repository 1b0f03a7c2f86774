#!/usr/bin/env python3
"""Fit the flow's wire parasitics to the sign-off extraction of a routed database.

Reads a DEF of the routed design (written from its database with write_def) and the sign-off
extraction of the same design at the nominal (typical) corner, fits capacitance per micron of each
routing layer, resistance per micron and per via by least squares over the signal nets, and writes
the Tcl that the flow sources in place of the platform's wire parasitics (LAYER_PARASITICS_FILE).
The slow and fast corners get the sign-off's capacitance scale of those corners, read from the C_UNIT
line of their extractions.

Usage: fit_layer_rc.py ROUTED.def TYP.spef SLOW.spef FAST.spef RUN_NAME OUT.tcl
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def routed_lengths(def_path):
    """Per signal net: routed length on each layer (um) and via count."""
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    via = re.compile(r"(?:ROUTED|NEW) Metal\d \( \d+ \d+ \) (Via\d)")
    nets = {}
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                nets[current] = {"signal": True}
                continue
            if "+ USE" in text and "SIGNAL" not in text:
                nets[current]["signal"] = False
            found = segment.search(text)
            if found:
                layer, x1, y1, x2, y2 = found.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                nets[current][layer] = nets[current].get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
                continue
            found = via.search(text)
            if found:
                nets[current][found.group(1)] = nets[current].get(found.group(1), 0) + 1
    return nets


def extraction(spef_path):
    """Per net: total capacitance (in the file's C_UNIT) and the sum of its resistors (ohm)."""
    names = {}
    caps = {}
    resistance = {}
    scale = None
    section = None
    current = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit != "PF":
                    raise SystemExit(f"unexpected capacitance unit in {spef_path}: {line.strip()}")
                scale = float(value)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:1] == "*" and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                caps[current] = float(fields[2])
                resistance[current] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = "net" if section in ("res", "net") else section
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
    if scale is None:
        raise SystemExit(f"no C_UNIT line in {spef_path}")
    return caps, resistance, scale


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    def_path, typ_path, slow_path, fast_path, run, out_path = sys.argv[1:]
    nets = routed_lengths(def_path)
    caps, resistance, typ_scale = extraction(typ_path)
    slow_scale = extraction(slow_path)[2]
    fast_scale = extraction(fast_path)[2]
    keys = LAYERS + VIAS
    rows, cap_values, res_values = [], [], []
    for name, shapes in nets.items():
        if not shapes["signal"] or name not in caps or name.startswith("clk"):
            continue
        if sum(shapes.get(layer, 0.0) for layer in LAYERS) <= 0.0:
            continue
        rows.append([shapes.get(key, 0.0) for key in keys])
        cap_values.append(caps[name] * typ_scale * 1e3)  # fF
        res_values.append(resistance[name])
    if len(rows) < 1000:
        raise SystemExit(f"only {len(rows)} signal nets matched between the DEF and the extraction")
    matrix = np.array(rows)
    caps_ff = np.array(cap_values)
    res_ohm = np.array(res_values)
    # Capacitance: per micron of each layer (via capacitance is left in the layers' figures)
    cap_fit = np.linalg.lstsq(matrix[:, :4], caps_ff, rcond=None)[0]
    # Resistance: one figure per micron of Metal2 to Metal5, one per via
    lengths = matrix[:, :4].sum(axis=1, keepdims=True)
    via_count = matrix[:, 4:].sum(axis=1, keepdims=True)
    res_fit = np.linalg.lstsq(np.hstack([lengths, via_count]), res_ohm, rcond=None)[0]
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        raise SystemExit(f"fit gave a figure that is not positive: {cap_fit} {res_fit}")
    total_length = matrix[:, :4].sum()
    signal_cap = caps_ff.sum() / total_length
    signal_res = res_ohm.sum() / total_length
    lines = [
        "# Wire parasitics for the flow, fitted to the sign-off extraction of a routed database.",
        "# GENERATED by scripts/fit_layer_rc.py; do not edit. Source run: " + run + ".",
        f"# {len(rows)} signal nets, {total_length:.0f} um of Metal2 to Metal5.",
        "# Capacitance per layer in pF/um, resistance in kohm/um and kohm per via, per corner with the",
        "# sign-off's capacitance scale of that corner. The per-um figures for placement include the vias.",
        "# The platform's figures stand for Metal1 and the top metals, and for clock nets.",
        "if {[info exists ::env(PLATFORM_DIR)]} {",
        "  source $::env(PLATFORM_DIR)/setRC.tcl",
        "} else {",
        "  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl",
        "}",
    ]
    lines += [
        "# A session with the flow's two corners gets each corner's figures. A session with one corner",
        "# (the default scene) reads the slow corner's Liberty and gets the slow figures.",
        "foreach {upwell_corner upwell_scale} {slow %.4f fast %.4f} {" % (slow_scale, fast_scale),
        "  if {[sta::find_scene $upwell_corner] ne \"NULL\"} {",
        "    set upwell_where [list -corner $upwell_corner]",
        "  } elseif {$upwell_corner eq \"slow\" && [sta::find_scene default] ne \"NULL\"} {",
        "    set upwell_where {}",
        "  } else {",
        "    continue",
        "  }",
    ]
    for layer, cap in zip(LAYERS, cap_fit):
        lines.append(
            f"  set_layer_rc {{*}}$upwell_where -layer {layer} -resistance {res_fit[0] / 1e3:.5e} "
            f"-capacitance [expr {{{cap / 1e3:.5e} * $upwell_scale}}]"
        )
    for via in VIAS:
        lines.append(f"  set_layer_rc {{*}}$upwell_where -via {via} -resistance {res_fit[1] / 1e3:.5e}")
    lines.append(
        f"  set_wire_rc {{*}}$upwell_where -signal -resistance {signal_res / 1e3:.5e} "
        f"-capacitance [expr {{{signal_cap / 1e3:.5e} * $upwell_scale}}]"
    )
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
