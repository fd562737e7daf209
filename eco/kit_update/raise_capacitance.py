#!/usr/bin/env python3
"""Write the kit update's wire models from the installed kit: capacitance per unit length raised on M1 to M7."""

import argparse
import re
from pathlib import Path

RAISE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.12, 5: 1.06, 6: 1.06, 7: 1.06}
ROW = re.compile(r"^(\S+) (\S+) (\S+) (\S+)\s*$")


def layer_span(settings, low, high):
    """Layer numbers between two settings of flow/settings.tcl, such as signal_layer_min and signal_layer_max."""
    values = dict(re.findall(r"^set (\w+) M(\d)\s*$", settings, re.M))
    return range(int(values[low]), int(values[high]) + 1)


def raise_layer_rc(text, spans):
    """Scale set_layer_rc capacitance by layer, and each set_wire_rc estimate by the capacitance-weighted rise
    over the layers that it stands for."""
    layer_cap = {int(layer): float(cap) for layer, cap in re.findall(r"set_layer_rc -layer M(\d) .*-capacitance (\S+)", text)}
    factors = {}
    for kind, layers in spans.items():
        before = sum(layer_cap[layer] for layer in layers)
        factors[kind] = sum(layer_cap[layer] * RAISE[layer] for layer in layers) / before

    lines = []
    figures = []
    for line in text.splitlines():
        layer = re.match(r"set_layer_rc -layer M(\d) ", line)
        wire = re.match(r"set_wire_rc (-signal|-clock) ", line)
        factor = name = None
        if layer and int(layer.group(1)) in RAISE:
            factor, name = RAISE[int(layer.group(1))], f"M{layer.group(1)}"
        elif wire:
            factor, name = factors[wire.group(1)], f"set_wire_rc {wire.group(1)}"
        if factor:
            old = float(re.search(r"-capacitance (\S+)", line).group(1))
            line = re.sub(r"-capacitance \S+", f"-capacitance {old * factor:.6E}", line)
            figures.append((name, old, old * factor, factor))
        lines.append(line)
    return "\n".join(lines) + "\n", figures


def raise_rules(text):
    """Scale the coupling and fringe columns of every capacitance table of M1 to M7, and leave the resistance tables."""
    lines = []
    factor = None
    table = None
    first_rows = {}
    for line in text.splitlines():
        header = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            layer = int(header.group(1))
            factor = RAISE.get(layer) if header.group(2) != "RESOVER" else None
            table = line.strip()
        elif line.startswith("END DIST"):
            table = None
        elif factor and table and ROW.match(line):
            distance, coupling, fringe, resistance = line.split()
            new = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
            first_rows.setdefault(table, (distance, float(coupling), float(fringe), factor))
            line = new
        lines.append(line)
    return "\n".join(lines) + "\n", first_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, required=True, help="flow/settings.tcl, for the layers and the kit's files")
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    settings = args.settings.read_text()
    platform = Path(re.search(r"^set platform_dir (\S+)", settings, re.M).group(1))
    spans = {"-signal": layer_span(settings, "signal_layer_min", "signal_layer_max"),
             "-clock": layer_span(settings, "clock_layer_min", "signal_layer_max")}
    args.out_dir.mkdir(parents=True, exist_ok=True)

    rc, figures = raise_layer_rc((platform / "setRC.tcl").read_text(), spans)
    (args.out_dir / "setRC.tcl").write_text(f"# {platform / 'setRC.tcl'} with wire capacitance raised by eco/kit_update/raise_capacitance.py\n" + rc)
    print(f"layer RC for the layout tool ({platform / 'setRC.tcl'})")
    for name, old, new, factor in figures:
        print(f"  {name:20s} capacitance {old:.6E} -> {new:.6E}  x {factor:.4f}")

    rules, first_rows = raise_rules((platform / "rcx_patterns.rules").read_text())
    (args.out_dir / "rcx_patterns.rules").write_text(rules)
    print(f"extraction rules ({platform / 'rcx_patterns.rules'}), closest spacing of the table between the neighbouring layers")
    for layer, factor in RAISE.items():
        above, below = f"Metal {layer} OVER {layer - 1} UNDER {layer + 1}", f"Metal {layer} UNDER {layer + 1}"
        name = above if above in first_rows else below
        distance, coupling, fringe, _ = first_rows[name]
        print(f"  M{layer} ({name}, spacing {distance}): coupling {coupling:.5g} -> {coupling * factor:.5g},"
              f" fringe {fringe:.5g} -> {fringe * factor:.5g}  x {factor:.2f}")
    scaled = sum(1 for table in first_rows)
    print(f"  {scaled} tables scaled on M1 to M7")
    print(f"written to {args.out_dir}")


if __name__ == "__main__":
    main()
