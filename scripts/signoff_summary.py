#!/usr/bin/env python3
"""Verdict of make signoff from the own checks, the pending list and the sign-off command's log."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def read_steps(path):
    """Own steps in run order: [(key, passed, note)] from lines 'KEY pass|fail NOTE'."""
    steps = []
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=2)
        if len(words) < 2 or words[1] not in ("pass", "fail"):
            continue
        steps.append((words[0], words[1] == "pass", words[2] if len(words) > 2 else ""))
    return steps


def read_pending(path):
    """Rows of the pending list as {key: reason}; a missing list has no rows."""
    rows = {}
    if not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=1)
        if not words or words[0].startswith("#"):
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def command_verdict(path):
    if not Path(path).is_file():
        return None
    verdict = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = VERDICT.match(line.strip())
        if match:
            verdict = match.group(1)
    return verdict


def files_outside_build(config, build, root):
    """Files of the configuration that do not lie in this run's build folder."""
    try:
        files = tomllib.loads(Path(config).read_text()).get("files", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [f"cannot read {config}: {error}"]
    build_path = os.path.realpath(build)
    outside = []
    for key, value in files.items():
        for name in value if isinstance(value, list) else [value]:
            path = os.path.realpath(os.path.join(root, name))
            if os.path.commonpath([path, build_path]) != build_path:
                outside.append(f"the sign-off configuration's {key} file {name} is not in {build}")
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", required=True, help="results of the own steps, a line each")
    parser.add_argument("--signoff-log", required=True, help="log of the sign-off command")
    parser.add_argument("--pending", required=True, help="pending list")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--build", required=True, help="build folder of this run")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    steps = read_steps(args.steps)
    pending = read_pending(args.pending)
    own_rows = {key: reason for key, reason in pending.items() if ":" not in key}
    verdict = command_verdict(args.signoff_log)

    faults = files_outside_build(args.config, args.build, args.root)
    open_items = []
    print("Own checks")
    for key, passed, note in steps:
        rows = [row for row in own_rows if fnmatch.fnmatchcase(key, row)]
        if passed:
            state = "pass"
            for row in rows:
                faults.append(f"pending row {row}: nothing fails under it, so it must be removed")
        elif rows:
            state = "open"
            open_items.append(key)
        else:
            state = "FAIL"
            faults.append(f"{key} failed and is not pending")
        print(f"  {key:<18} {state:<5} {note}")
        for row in rows:
            if not passed:
                print(f"  {'':<18} {'':<5} pending: {own_rows[row]}")
    known = {key for key, _, _ in steps}
    for row in own_rows:
        if not any(fnmatch.fnmatchcase(key, row) for key in known):
            print(f"  note: pending row {row} names no own check of this run")

    print(f"Sign-off command: {'SIGNOFF ' + verdict if verdict else 'no verdict'} ({args.signoff_log})")
    if verdict is None:
        faults.append("the sign-off command gave no verdict")
    elif verdict in ("FAIL", "ERROR"):
        faults.append(f"the sign-off command says SIGNOFF {verdict}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        result = "FAIL"
    elif verdict == "PARTIAL":
        result = "PARTIAL"
    elif verdict == "OPEN" or open_items:
        result = "OPEN"
    else:
        result = "PASS"
    if open_items:
        print(f"open own checks: {', '.join(open_items)}")
    print(f"SIGNOFF {result}")
    return 1 if result == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
