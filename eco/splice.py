"""Splice the changed nets' routing from the scratch session into the patched DEF."""
import argparse
import sys


def net_blocks(path):
    """Each regular net's text in the NETS section, by name, and the file's lines."""
    with open(path) as handle:
        lines = handle.readlines()
    blocks = {}
    inside = False
    name = None
    start = 0
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            start = number
        if name is not None and text.endswith(";"):
            blocks[name] = (start, number + 1)
            name = None
    return lines, blocks


def connections(text):
    """The ( instance pin ) pairs of a net's text, up to its first routing keyword."""
    head = text.split("+ ROUTED")[0].split("+ USE")[0]
    return sorted(head.split("(")[1:])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    patched_lines, patched = net_blocks(args.patched)
    routed_lines, routed = net_blocks(args.routed)

    replacements = {}
    for name in changed:
        if name not in patched or name not in routed:
            print(f"splice: net {name} missing from the {'patched' if name not in patched else 'routed'} DEF")
            return 1
        start, end = routed[name]
        text = "".join(routed_lines[start:end])
        old_start, old_end = patched[name]
        old = "".join(patched_lines[old_start:old_end])
        if connections(old) != connections(text):
            print(f"splice: net {name} has other pins in the routed DEF")
            return 1
        if "+ ROUTED" not in text and len(connections(text)) > 1:
            print(f"splice: net {name} has no routing")
            return 1
        replacements[old_start] = (old_end, text)

    with open(args.out, "w") as out:
        number = 0
        while number < len(patched_lines):
            if number in replacements:
                end, text = replacements[number]
                out.write(text)
                number = end
            else:
                out.write(patched_lines[number])
                number += 1
    print(f"splice: {len(replacements)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
