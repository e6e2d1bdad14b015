#!/usr/bin/env python3
"""Sources of the ring lock-step simulation: revision B's tile with renamed modules beside the derivative's."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


class SourceError(Exception):
    pass


def relative_copies(root, files, folder):
    root = Path(root).resolve()
    copies = []
    for name in files:
        path = (root / name).resolve()
        if not path.is_relative_to(root):
            raise SourceError(f"{name} is not under {root}")
        if not path.is_file():
            raise SourceError(f"cannot read {path}")
        copies.append((path, folder / path.relative_to(root)))
    return copies


def module_names(paths):
    names = []
    for path in paths:
        names += MODULE.findall(path.read_text())
    return names


def write_renamed(copies, prefix):
    names = module_names(source for source, _ in copies)
    if not names:
        raise SourceError("the reference sources declare no module")
    word = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_$])")
    for source, target in copies:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(word.sub(lambda match: prefix + match.group(1), source.read_text()))
    return names


def write_copies(copies):
    for source, target in copies:
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)


def apply_patch(patch, folder):
    patch = Path(patch).resolve()
    if not patch.is_file():
        raise SourceError(f"cannot read the patch {patch}")
    with patch.open() as text:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(folder)], stdin=text,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise SourceError(f"patch {patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies and the file list")
    parser.add_argument("--prefix", default="b_", help="prefix of revision B's module names")
    parser.add_argument("--reference-root", required=True, help="folder of revision B's patched sources")
    parser.add_argument("--reference", nargs="+", required=True, help="revision B's RTL and RAM models, from its root")
    parser.add_argument("--derivative-root", required=True, help="folder of the derivative's sources")
    parser.add_argument("--derivative", nargs="+", required=True,
                        help="the derivative's RTL and RAM models, from its root")
    parser.add_argument("--patch", help="patch applied to the derivative's copy, paths from its root")
    parser.add_argument("--bench", nargs="+", required=True, help="cell models and the testbench, unchanged")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    (out / "files.f").unlink(missing_ok=True)
    try:
        reference = relative_copies(args.reference_root, args.reference, out / "reference")
        derivative = relative_copies(args.derivative_root, args.derivative, out / "derivative")
        bench = [Path(name).resolve() for name in args.bench]
        missing = [path for path in bench if not path.is_file()]
        if missing:
            raise SourceError(f"cannot read {missing[0]}")

        for folder in ("reference", "derivative"):
            shutil.rmtree(out / folder, ignore_errors=True)
        renamed = write_renamed(reference, args.prefix)
        write_copies(derivative)
        if args.patch:
            apply_patch(args.patch, out / "derivative")

        # Both tiles must elaborate side by side, so no renamed module may meet one of the derivative's.
        derivative_names = set(module_names(target for _, target in derivative))
        clash = sorted({args.prefix + name for name in renamed} & derivative_names)
        if clash:
            raise SourceError(f"module {clash[0]} is declared on both sides")
    except SourceError as error:
        print(f"lockstep_sources: {error}", file=sys.stderr)
        return 1

    files = [target for _, target in reference] + [target for _, target in derivative] + bench
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"lockstep_sources: {len(renamed)} modules of revision B renamed with {args.prefix}, "
          f"{len(derivative)} derivative files{' patched' if args.patch else ''}, list in {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
