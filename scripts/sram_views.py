#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

GROUP_START = re.compile(r"\b(pin|bus)\s*\(\s*([^)]*?)\s*\)\s*\{")
POWER_START = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
CLOCK_FLAG = re.compile(r"\bclock\s*:\s*true\s*;")


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def top_level(body):
    """The body with every nested group blanked out, for flags of the group itself."""
    kept = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def strip_power(body):
    removed = 0
    while True:
        match = POWER_START.search(body)
        if not match:
            return body, removed
        end = group_end(body, match.end() - 1)
        line_start = body.rfind("\n", 0, match.start()) + 1
        if body[line_start:match.start()].strip() == "":
            start = line_start
            if end < len(body) and body[end] == "\n":
                end += 1
        else:
            start = match.start()
        body = body[:start] + body[end:]
        removed += 1


def clean(text):
    pieces = []
    position = 0
    clock_pins = []
    removed_total = 0
    while True:
        match = GROUP_START.search(text, position)
        if not match:
            break
        brace = match.end() - 1
        end = group_end(text, brace)
        body = text[brace + 1:end - 1]
        pieces.append(text[position:brace + 1])
        if CLOCK_FLAG.search(top_level(body)):
            body, removed = strip_power(body)
            clock_pins.append(match.group(2))
            removed_total += removed
        pieces.append(body)
        pieces.append("}")
        position = end
    pieces.append(text[position:])
    return "".join(pieces), clock_pins, removed_total


def main():
    # the platform's memory views charge a fixed energy on every clock edge, enabled or not,
    # so the copies drop the internal_power groups of clock pins and keep all else
    parser = argparse.ArgumentParser(description="Copies of macro Liberty views without clock-pin energy.")
    parser.add_argument("--source", required=True, type=pathlib.Path, help="folder of the platform's views")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the copies")
    parser.add_argument("macros", nargs="+", help="macro names; NAME.lib is read from --source")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.macros:
        source = arguments.source / f"{name}.lib"
        text = source.read_text()
        copy, clock_pins, removed = clean(text)
        if not clock_pins or removed == 0:
            sys.exit(f"{source}: no clock pin with internal energy found")
        if GROUP_START.sub("", copy).count("timing") != GROUP_START.sub("", text).count("timing"):
            sys.exit(f"{source}: timing groups changed")
        note = f"/* copy of {source.name}: internal energy of clock pins {', '.join(clock_pins)} removed */\n"
        target = arguments.out / f"{name}.lib"
        target.write_text(note + copy)
        print(f"{target}: {removed} internal_power groups removed from {', '.join(clock_pins)}")


if __name__ == "__main__":
    main()
