# Hand-off manifest
import csv
import hashlib
import os
import re
import subprocess
import sys

# Write the manifest of a hand-off folder, or check a folder against its manifest, as in:
# python3 scripts/handoff_manifest.py write FOLDER RUN FINAL_FOLDER
# python3 scripts/handoff_manifest.py check FOLDER
action, folder = sys.argv[1:3]
manifest = os.path.join(folder, "manifest.csv")
columns = ["file", "kind", "corner", "mode", "bytes", "sha256", "commit", "tree", "run", "source"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
modes = ["func", "shift", "bist"]

# Name each file's kind, corner and mode
kinds = [
    (r"windflower\.gds", "layout GDS with seal ring and fill", None, None, "windflower.gds"),
    (r"windflower\.lef", "die abstract LEF", None, None, "windflower.odb"),
    (r"windflower_(%s)\.lib" % "|".join(corners), "timing model Liberty", 1, "func", "windflower.odb"),
    (r"windflower\.v", "netlist", None, None, "windflower.v"),
    (r"windflower_pg\.v", "netlist with supply pins", None, None, "windflower_pg.v"),
    (r"windflower_(%s)\.spef" % "|".join(corners), "parasitics SPEF", 1, None, "windflower.spef"),
    (r"windflower_(%s)\.sdc" % "|".join(modes), "constraints SDC", None, 1, "constraints/windflower_{mode}.sdc"),
    (r"logs/.+", "log", None, None, ""),
]


def fail(message):
    print(f"handoff_manifest: FAILED, {message}")
    sys.exit(1)


def classify(name):
    for pattern, kind, corner, mode, source in kinds:
        match = re.fullmatch(pattern, name)
        if match:
            corner_name = match.group(corner) if corner else ""
            mode_name = match.group(mode) if isinstance(mode, int) else mode or ""
            return kind, corner_name, mode_name, source.format(mode=mode_name)
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(16 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def listed_files():
    found = []
    for directory, _, names in os.walk(folder):
        for name in names:
            relative = os.path.relpath(os.path.join(directory, name), folder)
            if relative != "manifest.csv":
                found.append(relative)
    return sorted(found)


if action == "write":
    run, final = sys.argv[3:5]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if not re.fullmatch(r"[0-9a-f]{40}", commit) or status.returncode != 0:
        fail("cannot read the commit from git")
    tree = "dirty" if status.stdout.strip() else "clean"
    rows = []
    for name in listed_files():
        found = classify(name)
        if found is None:
            fail(f"{name} is of no known kind")
        kind, corner, mode, source = found
        path = os.path.join(folder, name)
        rows.append([name, kind, corner, mode, os.path.getsize(path), digest(path), commit, tree, run,
                     os.path.join(final, source) if source.startswith("windflower") else source])
    with open(manifest, "w", newline="") as text:
        writer = csv.writer(text)
        writer.writerow(columns)
        writer.writerows(rows)
    print(f"handoff_manifest: {manifest}, {len(rows)} files, commit {commit[:12]} ({tree}), run {run}")
    sys.exit(0)

# Check every file against the manifest
if not os.path.isfile(manifest):
    fail(f"no manifest {manifest}")
with open(manifest, newline="") as text:
    reader = csv.DictReader(text)
    if reader.fieldnames != columns:
        fail(f"manifest columns {reader.fieldnames}")
    rows = list(reader)
failures = []
for row in rows:
    path = os.path.join(folder, row["file"])
    if not os.path.isfile(path):
        failures.append(f"{row['file']} is missing")
    elif os.path.getsize(path) != int(row["bytes"]) or digest(path) != row["sha256"]:
        failures.append(f"{row['file']} differs from its manifest entry")
    if not re.fullmatch(r"[0-9a-f]{40}", row["commit"]) or row["tree"] not in ("clean", "dirty") or not row["run"]:
        failures.append(f"{row['file']} has no commit, tree state or run")
unlisted = sorted(set(listed_files()) - {row["file"] for row in rows})
if unlisted:
    failures.append(f"files not in the manifest: {unlisted}")

# Check that every view is there once
expected = {("layout GDS with seal ring and fill", "", ""), ("die abstract LEF", "", ""), ("netlist", "", ""),
            ("netlist with supply pins", "", "")}
expected |= {("timing model Liberty", corner, "func") for corner in corners}
expected |= {("parasitics SPEF", corner, "") for corner in corners}
expected |= {("constraints SDC", "", mode) for mode in modes}
present = [(row["kind"], row["corner"], row["mode"]) for row in rows if row["kind"] != "log"]
missing = expected - set(present)
if missing or len(present) != len(set(present)):
    failures.append(f"views missing or repeated: {sorted(missing)}")

# Check each SPEF's capacitance unit against the flow's corner factor
with open("flow/rc.tcl") as rc:
    match = re.search(r"dict get \{([^}]*)\} \$rc_corner", rc.read())
words = match.group(1).split() if match else []
factors = dict(zip(words[::2], (float(word) for word in words[1::2])))
for row in rows:
    if row["kind"] != "parasitics SPEF":
        continue
    with open(os.path.join(folder, row["file"]), "rb") as spef:
        header = spef.read(4096).decode(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+PF\s*$", header, re.MULTILINE)
    factor = factors.get(row["corner"].split("_")[0])
    if not unit or factor is None or abs(float(unit.group(1)) - factor) > 1e-9:
        failures.append(f"{row['file']} has capacitance unit {unit.group(1) if unit else None} PF, "
                        f"the corner's factor is {factor}")

for failure in failures:
    print(f"handoff_manifest: FAIL {failure}")
if failures:
    print(f"handoff_manifest: FAILED with {len(failures)} failures")
    sys.exit(1)
print(f"handoff_manifest: pass, {len(rows)} files as listed in {manifest}, run {rows[0]['run']}, "
      f"commit {rows[0]['commit'][:12]} ({rows[0]['tree']})")
