#!/usr/bin/env python3
# ==================================================================
# worst_path_sections.py    chosen reports of a worst-path file
# ==================================================================

import argparse
import re
import sys


def read_sections(path):
    """The reports of a worst-path file as (heading, lines), in order."""
    with open(path) as source:
        lines = source.read().splitlines()
    sections = []
    for number, line in enumerate(lines, 1):
        if line.startswith("# ") and (number == len(lines) or lines[number] == ""):
            sections.append((line[2:], [line]))
        elif sections:
            sections[-1][1].append(line)
        elif line and not line.startswith("# "):
            raise SystemExit(f"{path}:{number}: text before the first report")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="worst-path file written by make worst-paths")
    parser.add_argument("--match", required=True, help="regular expression on the report headings")
    parser.add_argument("--exclude", action="store_true", help="keep the reports that do not match")
    args = parser.parse_args()

    pattern = re.compile(args.match)
    # The file's own title lines are followed by a blank line too, so they
    # read as headings without a path and are dropped here.
    sections = [(heading, lines) for heading, lines in read_sections(args.paths)
                if any(line.startswith("Startpoint: ") for line in lines)]
    if not sections:
        raise SystemExit(f"{args.paths}: no report read")
    chosen = [(heading, lines) for heading, lines in sections
              if bool(pattern.search(heading)) != args.exclude]
    if not chosen:
        raise SystemExit(f"{args.paths}: no report heading matches {args.match}")
    sys.stdout.write("\n".join(line for _, lines in chosen for line in lines).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
