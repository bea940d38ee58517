#!/usr/bin/env python3
"""Design description of a patched copy, with its paths counted from the checkout."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.copy, "design.json")) as file:
        design = json.load(file)

    def moved(path):
        copied = os.path.join(arguments.copy, path)
        return copied if os.path.exists(copied) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    # cases that the copy holds (release 1.5's patch changes some of them)
    design["bench"]["data"] = [moved(path) for path in design["bench"].get("data", [])]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            raise SystemExit(f"eco_design: {path} does not exist")
    with open(arguments.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
