#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# A class is the message ID, or for a warning without one its text with numbers, quoted names and
# parenthesized details masked. gatesyn shows at most 20 messages of a code and folds the rest into
# "Note: [CODE] N more like these", which count as warnings of that code. Other notes are not warnings.
ROUTER = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\] \S")
SYNTH = re.compile(r"^(Warning|ERROR): \[([A-Z]+-\d+(?:/\w+)?)\] \S")
NOTE = re.compile(r"^Note: \[([A-Z]+-\d+(?:/\w+)?)\] ")
FOLDED = re.compile(r"^Note: \[([A-Z]+-\d+(?:/\w+)?)\] (\d+) more like these$")
BARE = re.compile(r"^(\[WARNING\]|\[ERROR\]|Warning:|Error:) ([^\[\s].*)$")
MARKER = re.compile(r"^\s*\[?(warning|error)\b|\[(WARNING|ERROR)\b", re.IGNORECASE)


class LogError(Exception):
    pass


def bare_class(text):
    text = re.sub(r"\s*\([^()]*\)", "", text)
    text = re.sub(r"'[^']*'", "'*'", text)
    text = re.sub(r"\b\d+(\.\d+)?\b", "N", text)
    return " ".join(text.split()).rstrip(".")


def read_classes(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise LogError(f"{path}: cannot read: {error.strerror}")
    if not text.strip():
        raise LogError(f"{path}: empty log")

    counts = Counter()
    printed = {}
    folds = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        fold = FOLDED.match(line)
        if fold:
            folds.append((number, fold.group(1), int(fold.group(2))))
            continue
        note = NOTE.match(line)
        if note:
            printed.setdefault(note.group(1), set()).add("note")
            continue
        if not MARKER.search(line):
            continue

        found = ROUTER.match(line) or SYNTH.match(line)
        if found:
            level, code = found.groups()
            kind = "warning" if level.lower() == "warning" else "error"
            printed.setdefault(code, set()).add(kind)
            counts[code if kind == "warning" else f"ERROR {code}"] += 1
            continue
        bare = BARE.match(line)
        if bare:
            level, message = bare.groups()
            name = bare_class(message)
            counts[name if level in ("[WARNING]", "Warning:") else f"ERROR {name}"] += 1
            continue
        raise LogError(f"{path}:{number}: warning or error line without a class: {line[:120]}")

    # a fold adds to the warnings of its code only where every shown message of that code is a warning
    for number, code, more in folds:
        kinds = printed.get(code, set())
        if kinds == {"note"}:
            continue
        if kinds != {"warning"}:
            raise LogError(f"{path}:{number}: cannot tell what the {more} folded messages of {code} are")
        counts[code] += more
    return counts


def read_baseline(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LogError(f"{path}: cannot read baseline: {error.strerror}")
    rows = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        *key, count = line.split("\t")
        if not key or not count.isdigit():
            raise LogError(f"{path}: malformed baseline line: {line}")
        rows[tuple(key)] = int(count)
    if not rows:
        raise LogError(f"{path}: baseline holds no class")
    return rows


def main():
    parser = argparse.ArgumentParser(description="List the warning classes of logs with their counts.")
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--per-log", action="store_true", help="key each class by its log's name (the stage)")
    parser.add_argument("--baseline", help="classes file; a class not in it fails")
    parser.add_argument("--output", help="also write the classes to this file, as a baseline")
    parser.add_argument("--run", help="the run that made the logs, for the first line of --output")
    args = parser.parse_args()

    rows = Counter()
    try:
        for log in args.logs:
            for name, count in read_classes(log).items():
                key = (Path(log).stem, name) if args.per_log else (name,)
                rows[key] += count
        baseline = read_baseline(args.baseline) if args.baseline else None
    except LogError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    listing = ["\t".join(key + (str(count),)) for key, count in sorted(rows.items())]
    print("\n".join(listing))
    if args.output:
        header = "# written by tools/log_classes.py" + (" --per-log" if args.per_log else "")
        folders = sorted({str(Path(log).parent) for log in args.logs})
        if len(args.logs) > 1 and len(folders) == 1:
            header += f" from {len(args.logs)} logs in {folders[0]}"
        else:
            header += " from " + " ".join(args.logs)
        if args.run:
            header += f"\n# run: {args.run}"
        Path(args.output).write_text(header + "\n" + "\n".join(listing) + "\n")

    if baseline is None:
        return 0
    width = len(next(iter(baseline)))
    if width != (2 if args.per_log else 1):
        print(f"FAIL {args.baseline}: keys of {width} field(s) do not fit this listing", file=sys.stderr)
        return 1
    new = [key for key in sorted(rows) if key not in baseline]
    for key in sorted(rows):
        if key in baseline and rows[key] != baseline[key]:
            print(f"count {' '.join(key)}: {baseline[key]} in the baseline, {rows[key]} here", file=sys.stderr)
    for key in sorted(baseline):
        if key not in rows:
            print(f"gone {' '.join(key)}", file=sys.stderr)
    for key in new:
        print(f"FAIL new class {' '.join(key)} ({rows[key]})", file=sys.stderr)
    if new:
        return 1
    print(f"no class beyond {args.baseline}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
