#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a flat netlist with the pin connections of a table.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("table", type=pathlib.Path, help="instance, pin and net on each row; net - leaves the pin open")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    with arguments.table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{arguments.table}: no connections")

    wires = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))
    wires = {name.lstrip("\\") for name in wires}
    added = []
    for row in rows:
        instance, pin, net = row["instance"], row["pin"], row["net"]
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(verilog_name(instance))}\s*\((.*?)\);", re.S | re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"{arguments.netlist}: no instance {instance}")
        body = match.group(2)
        connection = re.compile(rf"\.{pin}\((.*?)\)", re.S)
        if net == "-":
            new_body, count = connection.subn(f".{pin}()", body)
        else:
            if net.split("[")[0] not in wires and net not in wires:
                wires.add(net)
                added.append(net)
            target = verilog_name(net)
            new_body, count = connection.subn(lambda _: f".{pin}({target})", body)
            if not count:
                new_body = body.rstrip() + f",\n    .{pin}({target})"
        start, end = match.span(2)
        text = text[:start] + new_body + text[end:]

    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.S | re.M)
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in added)
    text = text[:header.end()] + declarations + text[header.end():]
    arguments.out.write_text(text)
    print(f"{arguments.out}: {len(rows)} connections, {len(added)} new nets")


if __name__ == "__main__":
    main()
