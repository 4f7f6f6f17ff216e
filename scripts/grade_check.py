#!/usr/bin/env python3
"""Grade check of the 130 MHz descriptions and configurations."""

import argparse
import copy
import json
import sys
import tomllib
from pathlib import Path

LEVELS = ("slc_part", "slc_top")
GRADE = "130"
PERIOD_NS = 7.692


def differences(base, other, where=""):
    """List the places where two parsed files differ."""
    if isinstance(base, dict) and isinstance(other, dict):
        found = []
        for key in sorted(set(base) | set(other)):
            place = f"{where}.{key}" if where else key
            if key not in other:
                found.append(f"{place} missing")
            elif key not in base:
                found.append(f"{place} added")
            else:
                found += differences(base[key], other[key], place)
        return found
    if isinstance(base, list) and isinstance(other, list):
        if len(base) != len(other):
            return [f"{where} has {len(other)} entries against {len(base)}"]
        found = []
        for index, (left, right) in enumerate(zip(base, other)):
            found += differences(left, right, f"{where}[{index}]")
        return found
    if base != other or type(base) is not type(other):
        return [f"{where}: {other!r} against {base!r}"]
    return []


def read(path, parse):
    """Parse a file, or stop the check with the reason."""
    try:
        return parse(path.read_text())
    except (OSError, ValueError) as error:
        print(f"grade_check: FAIL, cannot read {path}: {error}")
        sys.exit(1)


def check_design(root, level):
    """The description differs from the 115 MHz one only in core_clk's period and target."""
    base_path = root / "designs" / f"{level}.json"
    grade_path = root / "designs" / f"{level}_{GRADE}.json"
    base = read(base_path, json.loads)
    grade = read(grade_path, json.loads)
    problems = []

    # Check the clock of the grade
    clocks = [clock for clock in grade.get("clocks") or [] if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        problems.append(f"{len(clocks)} core_clk entries")
    else:
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != PERIOD_NS:
                problems.append(f"core_clk {key} is {clocks[0].get(key)!r}, not {PERIOD_NS}")

    # Compare the rest with the clock set back to the 115 MHz figures
    grade_back = copy.deepcopy(grade)
    for clock, base_clock in zip(grade_back.get("clocks") or [], base.get("clocks") or []):
        if clock.get("port") == "core_clk" == base_clock.get("port"):
            clock["period_ns"] = base_clock.get("period_ns")
            clock["target_ns"] = base_clock.get("target_ns")
    problems += differences(base, grade_back)
    return grade_path, base_path, problems


def without_grade(config, level):
    """Drop what follows the grade from a parsed configuration."""
    config = copy.deepcopy(config)
    config.pop("include", None)
    config.pop("design", None)
    for mode in config.get("mode", []):
        mode.pop("sdc", None)
    for macro in config.get("macro", []):
        if macro.get("name") == "slc_part":
            macro.pop("report", None)
    return config


def check_config(root, level):
    """The configuration names the grade's files and otherwise equals the 115 MHz one."""
    base_path = root / "signoff" / f"{level}.toml"
    grade_path = root / "signoff" / f"{level}_{GRADE}.toml"
    base = read(base_path, tomllib.loads)
    grade = read(grade_path, tomllib.loads)
    problems = []

    # Check the files that follow the grade
    wanted = {
        "include": f"signoff/{level}_{GRADE}.limits.toml",
        "design": f"designs/{level}_{GRADE}.json",
    }
    for key, value in wanted.items():
        if grade.get(key) != value:
            problems.append(f"{key} is {grade.get(key)!r}, not {value!r}")
    for mode in grade.get("mode", []):
        sdc = [f"constraints/{level}_{GRADE}_{mode.get('name')}.sdc"]
        if mode.get("sdc") != sdc:
            problems.append(f"mode {mode.get('name')} reads {mode.get('sdc')!r}, not {sdc!r}")

    # Check that the top reads the partition's run of its own grade
    if level == "slc_top":
        for config, run in ((base, "slc_part"), (grade, f"slc_part_{GRADE}")):
            report = f"build/signoff/{run}/report.json"
            for macro in config.get("macro", []):
                if macro.get("name") == "slc_part" and macro.get("report") != report:
                    problems.append(f"macro slc_part reads {macro.get('report')!r}, not {report!r}")

    # Compare the rest
    problems += differences(without_grade(base, level), without_grade(grade, level))
    return grade_path, base_path, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="project folder to check")
    args = parser.parse_args()

    failed = 0
    for level in LEVELS:
        for check in (check_design, check_config):
            grade_path, base_path, problems = check(args.root, level)
            name = grade_path.relative_to(args.root)
            if problems:
                failed += 1
                print(f"grade_check: {name} differs from {base_path.relative_to(args.root)} beyond the grade:")
                for problem in problems[:20]:
                    print(f"    {problem}")
            else:
                print(f"grade_check: {name} equals {base_path.relative_to(args.root)} but for the grade")
    if failed:
        print(f"grade_check: FAIL, {failed} files differ beyond the grade")
        return 1
    print("grade_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
