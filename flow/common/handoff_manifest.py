#!/usr/bin/env python3
"""Write the manifest of one level's hand-off folder: each file with its size, sha256, stage and commit."""
import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    return f"{head} (uncommitted changes)" if status.strip() else head


def gds_contents(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    top = tops[0]
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    kit = re.compile(r"_ASAP7_75t_(R|L|SL)$")
    groups = {"filler": 0, "decap": 0, "tap": 0, "logic": 0}
    blocks = []
    for name, count in sorted(counts.items()):
        if kit.search(name):
            kind = ("filler" if name.startswith("FILLER") else "decap" if name.startswith("DECAP")
                    else "tap" if name.startswith("TAP") else "logic")
            groups[kind] += count
        elif not name.startswith("VIA"):
            cell = layout.cell(name)
            inside = cell.child_instances()
            blocks.append(f"{count} {name} ({f'{inside} instances inside' if inside else 'no instances'}, "
                          f"{'empty' if cell.is_empty() else 'with shapes'})")
    return f"top cell {top.name}; " + ", ".join(blocks + [f"{count} {kind} cells" for kind, count in groups.items()])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", help="the release or ECO that the set belongs to")
    parser.add_argument("--stage-of", nargs=2, metavar=("FOLDER", "STAGE"),
                        help="a copied file equal to the same name in FOLDER is credited to STAGE")
    parser.add_argument("files", nargs="+", help="NAME=STAGE, with the copied source in parentheses")
    arguments = parser.parse_args()

    folder = os.path.dirname(arguments.out)
    revision = commit()
    rows = []
    notes = []
    for entry in arguments.files:
        name, _, stage = entry.partition("=")
        path = os.path.join(folder, name)
        if not stage or not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"missing or empty hand-off file {path}")
        digest = sha256(path)
        source = re.search(r"\((\S+)\)$", stage)
        if source:
            if sha256(source.group(1)) != digest:
                sys.exit(f"{path} differs from its source {source.group(1)}")
            if arguments.stage_of:
                other = os.path.join(arguments.stage_of[0], os.path.basename(source.group(1)))
                if os.path.isfile(other) and sha256(other) == digest:
                    stage = f"{arguments.stage_of[1]} ({other})"
        rows.append((name, str(os.path.getsize(path)), digest, stage, revision))
        if name.endswith(".gds"):
            notes.append(f"# {name}: {gds_contents(path)}")

    listed = {row[0] for row in rows} | {os.path.basename(arguments.out)}
    unlisted = sorted(set(os.listdir(folder)) - listed)
    if unlisted:
        sys.exit(f"files in {folder} that the manifest does not list: {' '.join(unlisted)}")

    with open(arguments.out, "w") as stream:
        stream.write(f"# hand-off views of {arguments.level}, written by flow/common/handoff_manifest.py\n")
        if arguments.release:
            stream.write(f"# {arguments.release}\n")
        stream.writelines(note + "\n" for note in notes)
        stream.write("file\tbytes\tsha256\tstage\tcommit\n")
        stream.writelines("\t".join(row) + "\n" for row in rows)


if __name__ == "__main__":
    main()
