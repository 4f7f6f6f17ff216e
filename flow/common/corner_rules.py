#!/usr/bin/env python3
# Corner extraction rules

import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NUMBER = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$")


def read_rules(path):
    """Return the lines of a rules file and the rows of its tables by key."""
    lines = Path(path).read_text().splitlines()
    rows = {}
    section = None
    width = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"]:
            section = tuple(words[1:])
            continue
        if words[:1] == ["DIST"]:
            width = words[-1]
            continue
        if section and len(words) == 4 and all(NUMBER.match(word) for word in words):
            # Resistance rows open with two distances, the other tables with one
            leading = 2 if section[1] == "RESOVER" else 1
            key = (section, width)
            rows.setdefault(key, []).append(
                (index, tuple(float(word) for word in words[:leading]), [float(word) for word in words])
            )
    return lines, rows


def matching_row(table, distances):
    """Return the row of a table with the same distances, else the nearest one."""
    return min(table, key=lambda row: sum((a - b) ** 2 for a, b in zip(row[1], distances)))[2]


def ratio(corner, nominal, index, leading):
    """Return the corner's ratio to nominal for one column of a row."""
    if nominal[index] > 0:
        return corner[index] / nominal[index]

    # Take the row's whole capacitance where one part of it is zero
    if leading == 1 and index in (1, 2) and nominal[1] + nominal[2] > 0:
        return (corner[1] + corner[2]) / (nominal[1] + nominal[2])
    return 1.0


def layer_of(key):
    return LAYERS[int(key[0][0]) - 1]


def spread(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f}-{high:.3f}"


def compare(name, corner_rows, nominal_rows, above):
    """Print each layer's ratio of a rule set to nominal, and count rows on the wrong side."""
    wrong = 0
    for layer in LAYERS:
        resistance, capacitance = [], []
        wrong_r = wrong_c = rows_c = 0
        for key, table in nominal_rows.items():
            if layer_of(key) != layer:
                continue
            for _, distances, nominal in table:
                corner = matching_row(corner_rows[key], distances)
                if nominal[3] > 0:
                    resistance.append(corner[3] / nominal[3])
                wrong_r += (corner[3] < nominal[3]) if above else (corner[3] > nominal[3])
                if key[0][1] == "RESOVER":
                    continue
                nominal_c = nominal[1] + nominal[2]
                corner_c = corner[1] + corner[2]
                if nominal_c > 0:
                    capacitance.append(corner_c / nominal_c)
                rows_c += 1
                wrong_c += (corner_c < nominal_c) if above else (corner_c > nominal_c)
        side = "below" if above else "above"
        print(f"corner_rules: {name:<9} {layer:<9} R x{spread(resistance):<12} C x{spread(capacitance):<12} "
              f"{side} nominal: {wrong_r} of {len(resistance)} R rows, {wrong_c} of {rows_c} C rows")
        wrong += wrong_r + wrong_c
    return wrong


def main():
    if len(sys.argv) != 3:
        print("usage: corner_rules.py KIT_RULES_FOLDER OUT_FOLDER")
        return 2
    kit = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    # Read the nominal rules and the kit's corner set
    nominal_lines, nominal_rows = read_rules(kit / "IHP_rcx_patterns.rules")
    _, kit_nominal = read_rules(kit / "ihp-sg13g2.nom.magic.rules")
    kit_corners = {
        "slow": read_rules(kit / "ihp-sg13g2.max.magic.rules")[1],
        "fast": read_rules(kit / "ihp-sg13g2.min.magic.rules")[1],
    }
    for name, rows in [("nom.magic", kit_nominal)] + list(kit_corners.items()):
        missing = set(nominal_rows) - set(rows)
        if missing:
            print(f"corner_rules: FAIL, {len(missing)} tables of the nominal rules are missing "
                  f"from the {name} rules, such as {sorted(missing)[0]}")
            return 1

    # Compare the kit's corner set with the nominal rules
    print("corner_rules: kit rules against the nominal rules")
    compare("max.magic", kit_corners["slow"], nominal_rows, True)
    compare("min.magic", kit_corners["fast"], nominal_rows, False)
    print("corner_rules: kit rules against their own nominal")
    compare("max.magic", kit_corners["slow"], kit_nominal, True)
    compare("min.magic", kit_corners["fast"], kit_nominal, False)

    # Scale each nominal entry by the kit's corner-to-nominal ratio of the same entry
    failed = 0
    for corner, corner_rows in kit_corners.items():
        lines = list(nominal_lines)
        for key, table in nominal_rows.items():
            for index, distances, nominal in table:
                kit_row = matching_row(kit_nominal[key], distances)
                corner_row = matching_row(corner_rows[key], distances)
                leading = len(distances)
                scaled = [nominal[column] * ratio(corner_row, kit_row, column, leading)
                          for column in range(leading, 4)]
                words = lines[index].split()
                lines[index] = " ".join(words[:leading] + [f"{value:.6g}" for value in scaled])
        path = out / f"{corner}.rules"
        path.write_text("\n".join(lines) + "\n")
        print(f"corner_rules: wrote {path}")

        # Check that the written set lies on its side of nominal
        _, written = read_rules(path)
        print(f"corner_rules: {corner} rules against the nominal rules")
        failed += compare(corner, written, nominal_rows, corner == "slow")

    # Scale the nominal capacitance alone for the repairs on routed wires
    # The sign-off extraction reads its slow and fast corners as the nominal
    # rules with 1.12 and 0.88 times their capacitance, so the hold repair
    # after routing extracts with the same scaling.
    for corner, factor in (("slow", 1.12), ("fast", 0.88)):
        lines = list(nominal_lines)
        for key, table in nominal_rows.items():
            if key[0][1] == "RESOVER":
                continue
            for index, _, nominal in table:
                words = lines[index].split()
                lines[index] = " ".join(words[:1] + [f"{nominal[column] * factor:.6g}" for column in (1, 2)]
                                        + [words[3]])
        path = out / f"repair_{corner}.rules"
        path.write_text("\n".join(lines) + "\n")
        print(f"corner_rules: wrote {path}, the nominal capacitance times {factor}")
        _, written = read_rules(path)
        failed += compare(f"repair_{corner}", written, nominal_rows, corner == "slow")

    if failed:
        print(f"corner_rules: FAIL, {failed} rows of the corner rules lie on the wrong side of nominal")
        return 1
    print("corner_rules: PASS, slow rules at or above nominal and fast rules at or below on every row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
