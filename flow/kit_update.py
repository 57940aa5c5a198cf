#!/usr/bin/env python3
"""Write run-time copies of the ASAP7 kit files that the kit update changes."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CAPACITANCE_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.10, 5: 1.06, 6: 1.06, 7: 1.06}
BANNED = re.compile(r"^(\w*xp33|AOI333\w*|OAI333\w*)_ASAP7_75t_(L|R|SL|SRAM)$")

REPOSITORY = Path(__file__).resolve().parent.parent


def scale_for_layer(layer):
    return CAPACITANCE_SCALE.get(layer, 1.0)


def rule_lines(lines):
    """Yield each line of a rules file with its layer, and whether it is a table row of capacitance."""
    layer = None
    resistance_table = False
    in_table = False
    for line in lines:
        header = re.match(r"^Metal (\d+)", line)
        if header:
            layer = int(header.group(1))
            resistance_table = "RESOVER" in line
        if line.startswith("DIST count"):
            in_table = True
            yield line, layer, False
            continue
        if line.startswith("END DIST"):
            in_table = False
        yield line, layer, in_table and not resistance_table


def scale_rules(text):
    """Scale the coupling and fringe columns of every table of M1 to M7.

    A table line is 'distance coupling fringe resistance'. The RESOVER tables
    hold only distances and resistance, so they are copied as they are.
    """
    output = []
    scaled_lines = 0
    for line, layer, capacitance_row in rule_lines(text.splitlines(keepends=True)):
        factor = scale_for_layer(layer) if layer is not None else 1.0
        if capacitance_row and factor != 1.0:
            columns = line.split()
            if len(columns) != 4:
                raise ValueError(f"table line without four columns: {line!r}")
            coupling = float(columns[1]) * factor
            fringe = float(columns[2]) * factor
            output.append(f"{columns[0]} {coupling:.6g} {fringe:.6g} {columns[3]}\n")
            scaled_lines += 1
        else:
            output.append(line)
    return "".join(output), scaled_lines


def check_rules(original, scaled):
    """Compare the two rule files line by line. Return a list of faults."""
    faults = []
    original_lines = original.splitlines()
    scaled_lines = scaled.splitlines()
    if len(original_lines) != len(scaled_lines):
        return [f"line count {len(scaled_lines)} against {len(original_lines)}"]
    walk = zip(rule_lines(original_lines), scaled_lines)
    for number, ((before, layer, capacitance_row), after) in enumerate(walk, 1):
        if not capacitance_row:
            if before != after:
                faults.append(f"line {number}: text changed")
            continue
        old = [float(value) for value in before.split()]
        new = [float(value) for value in after.split()]
        factor = scale_for_layer(layer)
        if old[0] != new[0] or old[3] != new[3]:
            faults.append(f"line {number}: distance or resistance changed on M{layer}")
        for column in (1, 2):
            if abs(new[column] - old[column] * factor) > 1e-5 * abs(old[column] * factor):
                faults.append(f"line {number}: column {column + 1} of M{layer} is not scaled by {factor}")
    return faults


def scale_layer_rc(text):
    """Raise every -capacitance of setRC.tcl by its layer's factor.

    The averaged signal and clock wires take the larger raise of M1 to M4,
    because most signal wire lies on M2 to M4.
    """
    output = []
    changed = 0
    for line in text.splitlines(keepends=True):
        layer = re.search(r"-layer M(\d+)\b", line)
        capacitance = re.search(r"-capacitance (\S+)", line)
        if capacitance and line.lstrip().startswith(("set_layer_rc", "set_wire_rc")):
            factor = scale_for_layer(int(layer.group(1))) if layer else CAPACITANCE_SCALE[1]
            value = float(capacitance.group(1)) * factor
            line = line[:capacitance.start(1)] + f"{value:.6g}" + line[capacitance.end(1):]
            changed += 1
        output.append(line)
    return "".join(output), changed


def write_if_changed(path, text):
    """Keep the file and its date where the content is the same, so that make redoes nothing."""
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def banned_cells(platform):
    names = set()
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", stream.read(), re.MULTILINE):
                if BANNED.match(match.group(1)):
                    names.add(match.group(1))
    for path in sorted((platform / "lef").glob("asap7sc7p5t_*.lef")):
        for match in re.finditer(r"^MACRO (\w+)", path.read_text(), re.MULTILINE):
            if BANNED.match(match.group(1)):
                names.add(match.group(1))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "kit"))
    arguments = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("kit_update: FLOW_HOME must name the OpenROAD-flow-scripts flow folder")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    out = Path(arguments.out).resolve()
    if platform.resolve() in out.parents or out == platform.resolve():
        sys.exit(f"kit_update: {out} lies inside the installed kit")
    out.mkdir(parents=True, exist_ok=True)

    # extraction rules
    original = (platform / "rcx_patterns.rules").read_text()
    scaled, scaled_lines = scale_rules(original)
    faults = check_rules(original, scaled)
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"kit_update: the scaled rules differ from the kit's in {len(faults)} places")
    write_if_changed(out / "rcx_patterns.rules", scaled)
    print(f"kit_update: {scaled_lines} capacitance lines raised in {out / 'rcx_patterns.rules'}")

    # layer RC for placement and global route estimates
    layer_rc, changed = scale_layer_rc((platform / "setRC.tcl").read_text())
    if changed != 9:
        sys.exit(f"kit_update: expected 9 capacitances in setRC.tcl (M1 to M7, signal, clock), found {changed}")
    write_if_changed(out / "setRC.tcl", layer_rc)
    print(f"kit_update: {changed} capacitances raised in {out / 'setRC.tcl'}")

    # banned cells, every flavour that the kit ships
    names = banned_cells(platform)
    families = {re.sub(r"_ASAP7_75t_\w+$", "", name) for name in names}
    if len(families) != 30 or not any(name.startswith("AOI333") for name in names):
        sys.exit(f"kit_update: expected 30 banned functions and drives, found {len(families)}")
    write_if_changed(out / "banned_cells.txt", "".join(f"{name}\n" for name in names))
    print(f"kit_update: {len(names)} banned cells ({len(families)} drives of all flavours) in {out / 'banned_cells.txt'}")


if __name__ == "__main__":
    main()
