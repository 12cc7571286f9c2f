"""The hand-off folder against its MANIFEST: every view listed once, with its size and checksum."""
import hashlib
import os
import sys


def main(folder, views):
    faults = []
    path = os.path.join(folder, "MANIFEST")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"handoff manifest FAIL: {error}")
    heads = [line for line in lines[:3]]
    if not (heads[0].startswith("run ") and heads[1].startswith("commit ") and heads[2] in ("tree clean", "tree dirty")):
        faults.append("no run, commit and tree state at the top")
    listed = {}
    try:
        table = lines.index("file\tbytes\tsha256\twritten_by")
    except ValueError:
        sys.exit(f"handoff manifest FAIL: {path} has no table")
    for line in lines[table + 1:]:
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or len(fields[2]) != 64 or not fields[3]:
            faults.append(f"unparsed line: {line}")
            continue
        if fields[0] in listed:
            faults.append(f"{fields[0]} listed twice")
        listed[fields[0]] = fields
    present = {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)) and name != "MANIFEST"}
    for name in sorted(set(views) | present | set(listed)):
        if name not in listed:
            faults.append(f"{name} is not listed")
            continue
        if name not in present:
            faults.append(f"{name} is missing")
            continue
        if name not in views:
            faults.append(f"{name} is no view of the hand-off")
        digest = hashlib.sha256()
        with open(os.path.join(folder, name), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        size = os.path.getsize(os.path.join(folder, name))
        if str(size) != listed[name][1] or digest.hexdigest() != listed[name][2]:
            faults.append(f"{name} differs from its size or checksum in the manifest")
    summary = f"handoff manifest {'FAIL' if faults else 'PASS'}: {len(listed)} files listed, {heads[1] if len(heads) > 1 else ''}, {len(faults)} faults"
    print(summary)
    for fault in faults:
        print("  " + fault)
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
