#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Prints one field of a design description, a word a line.")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("field", choices=["top", "files", "inc", "defines", "clocks"])
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    value = design.get(arguments.field) or []
    if arguments.field == "top":
        value = [value]
    elif arguments.field == "clocks":
        value = [clock["port"] for clock in value]
    elif arguments.field == "defines" and isinstance(value, dict):
        value = [f"{name}={setting}" for name, setting in value.items()]
    for word in value:
        print(word)


if __name__ == "__main__":
    main()
