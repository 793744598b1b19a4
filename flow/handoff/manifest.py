import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time

CORNER = re.compile(r"_(SS|TT|FF)\.(lib|spef)$")
MODE = re.compile(r"\.(func|shift)\.sdc$")
# Changes to these make a layout differ from the commit that it names.
LAYOUT_INPUTS = ["rtl", "constraints", "flow", "tools", "designs", "design.json"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def parse_levels(words):
    levels = []
    index = 0
    while index < len(words):
        if words[index] != "--level" or index + 2 >= len(words):
            sys.exit("manifest: expected --level NAME DATABASE FILE...")
        name, database = words[index + 1], words[index + 2]
        index += 3
        files = []
        while index < len(words) and words[index] != "--level":
            files.append(words[index])
            index += 1
        levels.append((name, database, files))
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options, rest = parser.parse_known_args()

    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--", *LAYOUT_INPUTS):
        commit += "+edits"

    rows = []
    for level, database, files in parse_levels(rest):
        if not os.path.isfile(database):
            sys.exit(f"manifest: no database {database}")
        built = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(database)))
        database_sha = digest(database)
        for path in files:
            if not os.path.isfile(path):
                sys.exit(f"manifest: no view {path}")
            name = os.path.basename(path)
            corner = CORNER.search(name)
            mode = MODE.search(name)
            rows.append({
                "file": os.path.relpath(path, os.path.dirname(options.out)),
                "level": level,
                "corner": corner.group(1) if corner else "all",
                "mode": mode.group(1) if mode else "all",
                "sha256": digest(path),
                "database": database,
                "database_sha256": database_sha,
                "database_built": built,
                "commit": commit,
            })

    with open(options.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
