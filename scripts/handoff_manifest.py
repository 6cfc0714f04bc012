#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Hand-off manifest, written and checked
# ============================================================================

import hashlib
import os
import sys

MANIFEST = "manifest.txt"
COLUMNS = ("file", "bytes", "sha256", "commit", "run", "source")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

# Each view's commit, run and source come from the record that its make rule
# left in the made folder when it wrote the view.
def write(folder, made, commit, run, names):
    for value, label in ((commit, "commit"), (run, "run")):
        if not value or any(character.isspace() for character in value):
            sys.exit(f"handoff manifest: the {label} '{value}' is empty or holds a space")
    if not names:
        sys.exit("handoff manifest: no view named")

    rows = []
    for name in names:
        path = os.path.join(folder, name)
        record = os.path.join(made, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff manifest: no view {path}")
        if not os.path.isfile(record):
            sys.exit(f"handoff manifest: no record of the run that made {path}")
        with open(record) as stream:
            fields = stream.readline().rstrip("\n").split("\t")
        if len(fields) != 3 or not all(fields):
            sys.exit(f"handoff manifest: record {record} is not commit, run and source")
        rows.append((name, str(os.path.getsize(path)), sha256_of(path), *fields))

    total = sum(int(row[1]) for row in rows)
    widths = [max(len(row[index]) for row in rows + [COLUMNS]) for index in range(5)]
    lines = [
        "# Otley-RSR hand-off views, written by scripts/handoff_manifest.py",
        f"# commit          {commit}",
        f"# run             {run}",
        f"# views           {len(rows)}",
        f"# bytes           {total}",
        "# partition views build/rsr_channel/views, the views that the top was built and signed off on",
        "#",
        "# " + "  ".join(COLUMNS[index].ljust(widths[index]) for index in range(5)) + "  " + COLUMNS[5],
    ]
    for row in rows:
        lines.append("  ".join(row[index].ljust(widths[index]) for index in range(5)) + "  " + row[5])

    target = os.path.join(folder, MANIFEST)
    with open(target + ".tmp", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(target + ".tmp", target)
    print(f"manifest: {len(rows)} views, {total} bytes, commit {commit}, run {run}")


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------

def check(folder, names):
    failures = []
    target = os.path.join(folder, MANIFEST)
    if not names:
        failures.append("no view named, so nothing can be judged")
    if not os.path.isfile(target):
        failures.append(f"no manifest {target}")
        names = []

    rows = {}
    if os.path.isfile(target):
        with open(target) as stream:
            for number, line in enumerate(stream, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split(None, 5)
                if len(fields) != 6 or not fields[1].isdigit() or len(fields[2]) != 64:
                    failures.append(f"manifest line {number} is not a view row")
                    continue
                if fields[0] in rows:
                    failures.append(f"view listed twice: {fields[0]}")
                rows[fields[0]] = fields

    for name in names:
        if name not in rows:
            failures.append(f"view not listed: {name}")
    for name in sorted(rows):
        path = os.path.join(folder, name)
        size, digest = int(rows[name][1]), rows[name][2]
        if name not in names:
            failures.append(f"listed file is no hand-off view: {name}")
        if not os.path.isfile(path):
            failures.append(f"view missing: {name}")
        elif os.path.getsize(path) != size:
            failures.append(f"size of {name}: {os.path.getsize(path)} bytes, manifest {size}")
        elif sha256_of(path) != digest:
            failures.append(f"checksum of {name} does not match the manifest")

    for root, _, files in os.walk(folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), folder)
            if name != MANIFEST and name not in rows:
                failures.append(f"extra file: {name}")

    for failure in failures:
        print(f"FAIL handoff {failure}")
    if failures:
        return 1
    total = sum(int(rows[name][1]) for name in rows)
    print(f"PASS handoff {len(rows)} views, {total} bytes, every checksum matching")
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 6 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
    elif len(sys.argv) >= 3 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3:]))
    else:
        sys.exit("usage: handoff_manifest.py write FOLDER MADE COMMIT RUN VIEW... | check FOLDER VIEW...")
