#!/usr/bin/env python3
"""Activity of every net of a simulated netlist over a window of its run, as static timer commands.

The VCD holds the nets of the netlist's top module from a gate-level run of the testbench. The window
is a span between two marks that the run printed, the whole run, or the idle spans: stretches in which
the resets are released and neither stream nor the AHB port has a valid beat or transfer, after a
settling time. Activity is counted per bit as transitions per period of the main clock, with the duty cycle.
"""

import argparse
import bisect
import re
import sys

# Levels of the ports that mark the block idle. Data, address and write lines are left out, since the
# testbench drives them at random while nothing is valid.
IDLE_LEVELS = {"s_axis_tvalid": "0", "m_axis_tvalid": "0", "ahb_sel": "0", "ahb_trans": "0", "rst_n": "1",
               "hresetn": "1"}


class ActivityError(Exception):
    pass


def read_header(handle, scope):
    """Bit names of the variables in the scope, by identifier, and the time scale in ps."""
    names = {}
    ports = set()
    path = []
    scale_ps = None
    tokens = []
    for line in handle:
        tokens += line.split()
        if "$end" not in tokens:
            continue
        words, tokens = tokens, []
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(fs|ps|ns)", " ".join(words[1:-1]).replace(" ", ""))
            if not match:
                raise ActivityError(f"time scale {' '.join(words[1:-1])} not understood")
            scale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            width, ident, name = int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 else None
            if width == 1 and bits is None:
                names.setdefault(ident, []).append([name])
            else:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", bits or "")
                if not match or abs(int(match.group(1)) - int(match.group(2))) + 1 != width:
                    raise ActivityError(f"vector {name} {bits} of width {width} not understood")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                names.setdefault(ident, []).append([f"{name}[{index}]" for index in range(high, low + step, step)])
        elif words[0] == "$enddefinitions":
            break
    if scale_ps is None:
        raise ActivityError("no $timescale in the header")
    if not names:
        raise ActivityError(f"no variables in scope {scope}")
    return names, scale_ps


def changes(handle):
    """(time, identifier, value) of every value change after the header."""
    time = 0
    for line in handle:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
        elif head in "01xzXZ":
            yield time, line[1:].strip(), head
        elif head in "bB":
            value, ident = line[1:].split()
            yield time, ident, value
        elif head in "rR":
            raise ActivityError("real values are not expected in a netlist dump")


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = "0" if value[0] in "01" else value[0]
    return pad * (width - len(value)) + value


def netlist_ports(path, module):
    """Names of the module's ports, from its input and output declarations."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ActivityError(f"{path}: no module {module}")
    ports = set()
    for declaration in re.finditer(r"\b(?:input|output|inout)\b([^;]*);", match.group(1)):
        body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
        ports.update(name for name in re.findall(r"[A-Za-z_][\w$]*", body) if name not in ("wire", "logic"))
    if not ports:
        raise ActivityError(f"{path}: module {module} declares no ports")
    return ports


def idle_spans(path, names, ports, period, settle_cycles, min_cycles):
    """Spans in which the resets are released and no beat or AHB transfer is valid, less a settling time."""
    watched = {}
    for ident, groups in names.items():
        base = groups[0][0].split("[")[0]
        if base in IDLE_LEVELS and base in ports:
            watched[ident] = base
    missing = sorted(set(IDLE_LEVELS) - set(watched.values()))
    if missing:
        raise ActivityError(f"the dump holds no port {missing[0]}")
    level = {ident: "x" for ident in watched}
    quiet_since = None
    spans = []
    end = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for time, ident, value in changes(handle):
            end = time
            if ident not in watched:
                continue
            value = widen(value, len(names[ident][0]))
            if value == level[ident]:
                continue
            if quiet_since is not None and time > quiet_since:
                spans.append((quiet_since, time))
            level[ident] = value
            idle = all(set(level[key]) == {IDLE_LEVELS[base]} for key, base in watched.items())
            quiet_since = time if idle else None
    if quiet_since is not None and end > quiet_since:
        spans.append((quiet_since, end))
    settle = settle_cycles * period
    quiet = [(start + settle, stop) for start, stop in spans if stop - start - settle >= min_cycles * period]
    return quiet, end


def window_clock(windows):
    """Function giving the length of the windows before a time, for sorted, disjoint windows."""
    starts = [start for start, _ in windows]
    before = [0]
    for start, stop in windows:
        before.append(before[-1] + stop - start)

    def length_before(time):
        index = bisect.bisect_right(starts, time) - 1
        if index < 0:
            return 0
        start, stop = windows[index]
        return before[index] + min(time, stop) - start

    return length_before


def count(path, names, windows):
    """Transitions and time high of every bit inside the windows, each window holding its start and not
    its end."""
    windows = sorted(windows)
    length_before = window_clock(windows)
    state = {ident: ["x"] * len(groups[0]) for ident, groups in names.items()}
    toggles = {ident: [0] * len(groups[0]) for ident, groups in names.items()}
    high = {ident: [0] * len(groups[0]) for ident, groups in names.items()}
    since = {ident: 0 for ident in names}
    time = 0
    now = 0
    counted = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                now = length_before(time)
                counted = length_before(time + 1) > now
                continue
            if head in "01xzXZ":
                ident, value = line[1:].strip(), head
            elif head in "bB":
                value, ident = line[1:].split()
            elif head == "$" or not line.strip():
                continue
            else:
                raise ActivityError(f"line not understood: {line.strip()}")
            bits = state.get(ident)
            if bits is None:
                continue
            if len(bits) == 1:
                old = bits[0]
                if old == "1":
                    high[ident][0] += now - since[ident]
                if counted and old != value and old in "01" and value in "01":
                    toggles[ident][0] += 1
                bits[0] = value
            else:
                value = widen(value, len(bits))
                held = now - since[ident]
                for index, (old, new) in enumerate(zip(bits, value)):
                    if old == "1":
                        high[ident][index] += held
                    if counted and old != new and old in "01" and new in "01":
                        toggles[ident][index] += 1
                state[ident] = list(value)
            since[ident] = now
    for ident, bits in state.items():
        for index, bit in enumerate(bits):
            if bit == "1":
                high[ident][index] += now - since[ident]
    return toggles, high


def dump_span(path):
    """First and last time of the dump."""
    first = last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                last = int(line[1:])
                if first is None:
                    first = last
    if first is None:
        raise ActivityError(f"{path}: no time in the dump")
    return first, last


def marks_from_log(path, start_mark, end_mark):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"ACTIVITY (\S+) (\d+) ps", line.strip())
            if match:
                found[match.group(1)] = int(match.group(2))
    missing = [mark for mark in (start_mark, end_mark) if mark not in found]
    if missing:
        raise ActivityError(f"{path}: no line 'ACTIVITY {missing[0]} ... ps'")
    return found[start_mark], found[end_mark]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--vcd", required=True, help="dump of the netlist's nets")
    parser.add_argument("--scope", default="gaeta_ser_tb.dut", help="scope of the netlist in the dump")
    parser.add_argument("--period-ps", type=float, required=True, help="period of clk in the run")
    parser.add_argument("--window", required=True, choices=("marks", "whole", "idle"))
    parser.add_argument("--log", help="the run's log, for --window marks")
    parser.add_argument("--start-mark", default="window_start")
    parser.add_argument("--end-mark", default="window_end")
    parser.add_argument("--netlist", help="the simulated netlist, for its ports (--window idle)")
    parser.add_argument("--module", default="gaeta_ser", help="the netlist's top module")
    parser.add_argument("--settle-cycles", type=int, default=16, help="idle: cycles after a port change")
    parser.add_argument("--min-cycles", type=int, default=8, help="idle: shortest span counted")
    parser.add_argument("--min-idle-cycles", type=int, default=100, help="idle: least total length")
    parser.add_argument("--out", required=True, help="static timer commands")
    args = parser.parse_args()

    try:
        with open(args.vcd) as handle:
            names, scale_ps = read_header(handle, args.scope)
        period = args.period_ps / scale_ps
        if args.window == "marks":
            if not args.log:
                raise ActivityError("--window marks needs --log")
            start, stop = marks_from_log(args.log, args.start_mark, args.end_mark)
            windows = [(start / scale_ps, stop / scale_ps)]
        elif args.window == "idle":
            if not args.netlist:
                raise ActivityError("--window idle needs --netlist")
            ports = netlist_ports(args.netlist, args.module)
            windows, _ = idle_spans(args.vcd, names, ports, period, args.settle_cycles, args.min_cycles)
            total = sum(stop - start for start, stop in windows) / period
            if total < args.min_idle_cycles:
                raise ActivityError(f"idle spans of {total:.0f} cycles in all, fewer than {args.min_idle_cycles}")
        else:
            windows = None
        if windows is None:
            windows = [dump_span(args.vcd)]
        toggles, high = count(args.vcd, names, windows)
    except (OSError, ActivityError, ValueError) as error:
        print(f"power_activity: {error}", file=sys.stderr)
        return 1

    duration = sum(stop - start for start, stop in windows)
    if duration <= 0:
        print("power_activity: the window is empty", file=sys.stderr)
        return 1
    cycles = duration / period
    bits = 0
    with open(args.out, "w") as out:
        out.write(f"# {args.window} window of {args.vcd}: {len(windows)} span(s), {cycles:.1f} cycles of "
                  f"{args.period_ps:g} ps\n")
        for start, stop in windows:
            out.write(f"# span {start * scale_ps:.0f} to {stop * scale_ps:.0f} ps\n")
        out.write(f"set activity_cycles {cycles:.3f}\n")
        for ident, groups in names.items():
            for group in groups:
                for index, name in enumerate(group):
                    bits += 1
                    out.write(f"net_activity {{{name}}} {toggles[ident][index] / cycles:.6g} "
                              f"{high[ident][index] / duration:.6g}\n")
    print(f"power_activity: {bits} bits over {cycles:.1f} cycles in {len(windows)} span(s), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
