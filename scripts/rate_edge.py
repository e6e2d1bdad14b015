#!/usr/bin/env python3
"""Table of the bench's rate_edge runs: where full output rate ends for one large outermost
submessage in every record.

Each log is one run of the bench's rate_edge test at one record length. The table gives, for each
length, the body of the outermost submessage, the output bytes per 1,000 cycles, the cycles a record
takes, and the cycles a record in which no full beat leaves or a beat offered at the input is held,
all over the measured records. Its last line names the largest body up to which every run
measured reads 32,000 bytes per 1,000 cycles.

A log that does not end in BENCH PASS, lacks one of the figures, holds one twice or holds a
figure line that does not parse makes the script fail, as do two logs of the same length.
"""
import argparse
import re
import sys

FIGURES = (
    "rate_body_bytes",
    "rate_out_bytes_per_kcycle",
    "rate_cycles_per_record_x10",
    "rate_output_short_cycles_per_record_x10",
    "rate_input_held_cycles_per_record_x10",
)
FULL_RATE = 32000


class LogError(Exception):
    pass


def read_log(path):
    figures = {}
    passed = False
    beats = None
    with open(path) as f:
        for line in f:
            line = line.rstrip("\n")
            if line.startswith("FIGURE rate_"):
                m = re.fullmatch(r"FIGURE (rate_\w+) (-?\d+)", line)
                if not m:
                    raise LogError(f"{path}: figure line not understood: {line!r}")
                name, value = m.group(1), int(m.group(2))
                if name not in FIGURES:
                    raise LogError(f"{path}: unknown figure {name}")
                if name in figures:
                    raise LogError(f"{path}: figure {name} twice")
                figures[name] = value
            elif line == "BENCH PASS":
                passed = True
            elif "rate edge: records of" in line:
                m = re.search(r"rate edge: records of (\d+) beats", line)
                if not m:
                    raise LogError(f"{path}: record length line not understood: {line!r}")
                beats = int(m.group(1))
    if not passed:
        raise LogError(f"{path}: the bench did not end in BENCH PASS")
    missing = [n for n in FIGURES if n not in figures]
    if missing:
        raise LogError(f"{path}: figures missing: {', '.join(missing)}")
    if beats is None:
        raise LogError(f"{path}: no record length")
    if figures["rate_body_bytes"] != 32 * beats - 1:
        raise LogError(f"{path}: body {figures['rate_body_bytes']} bytes for records of {beats} beats")
    return beats, figures


def tenths(value):
    return f"{value // 10}.{value % 10}"


def table(logs):
    runs = {}
    for path in logs:
        beats, figures = read_log(path)
        if beats in runs:
            raise LogError(f"{path}: a second run with records of {beats} beats")
        runs[beats] = figures
    if not runs:
        raise LogError("no log given")
    lines = [
        "Beats  Body bytes  Bytes per 1,000 cycles  Cycles a record  No full beat a record  Input held a record",
    ]
    full_up_to = None
    full_run = True
    for beats in sorted(runs):
        f = runs[beats]
        lines.append(
            f"{beats:5d}  {f['rate_body_bytes']:10,d}  {f['rate_out_bytes_per_kcycle']:22,d}  "
            f"{tenths(f['rate_cycles_per_record_x10']):>15s}  "
            f"{tenths(f['rate_output_short_cycles_per_record_x10']):>21s}  "
            f"{tenths(f['rate_input_held_cycles_per_record_x10']):>19s}"
        )
        if full_run and f["rate_out_bytes_per_kcycle"] >= FULL_RATE:
            full_up_to = (beats, f["rate_body_bytes"])
        else:
            full_run = False
    if full_up_to is None:
        lines.append(f"Full rate: not reached at the shortest length measured, {min(runs)} beats")
    else:
        lines.append(f"Full rate: every run up to records of {full_up_to[0]} beats, a body of "
                     f"{full_up_to[1]:,d} bytes, reads {FULL_RATE:,d} bytes per 1,000 cycles")
    return "\n".join(lines) + "\n"


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--out", required=True, help="table file to write")
    ap.add_argument("logs", nargs="*", help="logs of the rate_edge runs")
    args = ap.parse_args()
    try:
        text = table(args.logs)
    except (LogError, OSError) as e:
        print(f"rate_edge: {e}", file=sys.stderr)
        return 1
    with open(args.out, "w") as f:
        f.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
