#!/usr/bin/env python3
# ==================================================================
# release_tags.py    annotated release tags from the release table
# ==================================================================

import argparse
import subprocess
import sys

COLUMNS = ["Release", "Commit", "Flow", "Changes", "Sign-off"]

# ------------------------------------------------------------------
# Release table
# ------------------------------------------------------------------


def read_table(path):
    """Returns the rows of the first simple table of the file, with a
    wrapped Changes cell joined into one line."""
    lines = open(path).read().split("\n")
    rules = [number for number, line in enumerate(lines) if line.startswith("=======  ")]
    if len(rules) < 3:
        raise ValueError(f"{path}: no release table")
    spans = []
    start = None
    for column, char in enumerate(lines[rules[0]] + " "):
        if char == "=" and start is None:
            start = column
        elif char != "=" and start is not None:
            spans.append((start, column))
            start = None

    def cells(line):
        padded = line.ljust(spans[-1][1])
        cut = [padded[low:spans[index + 1][0] if index + 1 < len(spans) else len(padded)].strip()
               for index, (low, high) in enumerate(spans)]
        return cut

    heading = cells(lines[rules[0] + 1])
    if heading != COLUMNS:
        raise ValueError(f"{path}: table columns are {heading}, not {COLUMNS}")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            raise ValueError(f"{path}: blank line inside the release table")
        values = cells(line)
        if values[0]:
            rows.append(values)
        elif rows and not any(values[:3]):
            rows[-1][3] = f"{rows[-1][3]} {values[3]}".strip()
        else:
            raise ValueError(f"{path}: unread table line '{line}'")
    if not rows:
        raise ValueError(f"{path}: the release table has no release")
    return rows


# ------------------------------------------------------------------
# Git
# ------------------------------------------------------------------


def git(*arguments, check=True):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if check and result.returncode:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result


def full_commit(commit):
    result = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}", check=False)
    if result.returncode:
        raise ValueError(f"commit {commit} is not in this repository")
    return result.stdout.strip()


def place_tag(name, commit, message, dry_run):
    existing = git("rev-parse", "--verify", "--quiet", f"refs/tags/{name}^{{commit}}", check=False)
    if not existing.returncode:
        if existing.stdout.strip() != commit:
            raise ValueError(f"tag {name} exists on {existing.stdout.strip()[:7]}, not on {commit[:7]}")
        print(f"kept     {name} on {commit[:7]}")
        return
    if not dry_run:
        git("tag", "-a", name, commit, "-m", message)
    print(f"{'would tag' if dry_run else 'tagged  '} {name} on {commit[:7]}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Create the annotated release tags of the release table.")
    parser.add_argument("--table", required=True, help="the releases document")
    parser.add_argument("--dry-run", action="store_true", help="check the table and name the tags only")
    options = parser.parse_args()

    try:
        rows = read_table(options.table)
        head = full_commit("HEAD")
        flows = set()
        for release, commit, flow, changes, runs in rows:
            full = full_commit(commit)
            if git("merge-base", "--is-ancestor", full, head, check=False).returncode:
                raise ValueError(f"release {release}: commit {commit} is not on this branch")
            place_tag(f"tdec-{release}", full, f"tdec release {release}: {changes} (sign-off runs {runs})",
                      options.dry_run)
            # A flow version is tagged on the first release that carries it
            if flow not in flows:
                flows.add(flow)
                place_tag(f"flow-{flow}", full, f"layout flow and technology set-up {flow} of tdec release {release}",
                          options.dry_run)
    except (ValueError, RuntimeError) as error:
        print(f"Error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
