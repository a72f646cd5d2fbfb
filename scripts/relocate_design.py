#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Writes a design description whose file paths start at a copy of the sources.")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("root", help="folder of the copy, relative to the project's root")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    def moved(paths):
        return [f"{arguments.root}/{path}" for path in paths]

    design = json.loads(arguments.design.read_text())
    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = moved(bench.get(key) or [])
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
