#!/usr/bin/env python3
"""Write the kit update's wire models: capacitance per unit length raised on M1 to M7."""

import argparse
import re
from pathlib import Path

RAISE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.12, 5: 1.06, 6: 1.06, 7: 1.06}
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)


def raise_layer_rc(text):
    """Scale set_layer_rc capacitance per layer, and the wire estimates by the
    capacitance-weighted rise over the layers that they stand for."""
    layer_cap = {}
    for layer, cap in re.findall(r"set_layer_rc -layer M(\d) .*-capacitance (\S+)", text):
        layer_cap[int(layer)] = float(cap)

    def weighted(layers):
        before = sum(layer_cap[layer] for layer in layers)
        after = sum(layer_cap[layer] * RAISE[layer] for layer in layers)
        return after / before

    factors = {"-signal": weighted(SIGNAL_LAYERS), "-clock": weighted(CLOCK_LAYERS)}
    lines = []
    for line in text.splitlines():
        layer = re.match(r"set_layer_rc -layer M(\d) ", line)
        wire = re.match(r"set_wire_rc (-signal|-clock) ", line)
        factor = None
        if layer and int(layer.group(1)) in RAISE:
            factor = RAISE[int(layer.group(1))]
        elif wire:
            factor = factors[wire.group(1)]
        if factor:
            line = re.sub(r"(-capacitance )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.6E}", line)
        lines.append(line)
    return "\n".join(lines) + "\n", factors


def raise_rules(text):
    """Scale the coupling and fringe columns of the capacitance tables of M1 to M7."""
    lines = []
    factor = None
    for line in text.splitlines():
        header = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            layer = int(header.group(1))
            factor = RAISE.get(layer) if header.group(2) != "RESOVER" else None
        elif line.startswith("END DIST"):
            pass
        elif factor and re.match(r"^[0-9.eE+-]+( [0-9.eE+-]+){3}\s*$", line):
            distance, coupling, fringe, resistance = line.split()
            line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    platform = Path("/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--rc", type=Path, default=platform / "setRC.tcl")
    parser.add_argument("--rules", type=Path, default=platform / "rcx_patterns.rules")
    parser.add_argument("--out-dir", type=Path, required=True)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    rc, factors = raise_layer_rc(args.rc.read_text())
    (args.out_dir / "setRC.tcl").write_text(rc)
    (args.out_dir / "rcx_patterns.rules").write_text(raise_rules(args.rules.read_text()))
    for layer, factor in RAISE.items():
        print(f"M{layer}: capacitance x {factor:.2f}")
    for kind, factor in factors.items():
        print(f"set_wire_rc {kind}: capacitance x {factor:.4f}")
    print(f"written to {args.out_dir}")


if __name__ == "__main__":
    main()
