# Hand-off manifest

import hashlib
import json
import os
import re
import subprocess
import sys

level = os.environ["HANDOFF_LEVEL"]
out = os.path.join(os.environ["HANDOFF_DIR"], level)
work = os.path.join(os.environ["HANDOFF_DIR"], "work", level)
run_variable = f"HANDOFF_RUN_{level}"
manifest_path = os.path.join(out, "manifest.json")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


# Name each view by its file name
def describe(name):
    patterns = [
        (rf"{re.escape(level)}\.gds", "layout (GDS)", None, None),
        (rf"{re.escape(level)}\.lef", "abstract (LEF)", None, None),
        (rf"{re.escape(level)}\.v", "netlist for simulation, without supply pins", None, None),
        (rf"{re.escape(level)}_pg\.v", "netlist for LVS, with supply pins", None, None),
        (rf"{re.escape(level)}_clock_layers\.rpt", "clock layer report", None, None),
        (rf"{re.escape(level)}_(slow|typical|fast)\.lib", "timing model (Liberty)", 1, None),
        (rf"{re.escape(level)}_(slow|typical|fast)\.spef", "parasitics (SPEF)", 1, None),
        (rf"{re.escape(level)}\.(\w+)\.sdc", "mode constraints (SDC)", None, 1),
    ]
    for pattern, view, corner, mode in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            entry = {"file": name, "view": view}
            if corner:
                entry["corner"] = match.group(corner)
            if mode:
                entry["mode"] = match.group(mode)
            return entry
    if name in support_files:
        return {"file": name, "view": "file sourced by the mode constraints"}
    return None


# Take the run name
run = os.environ.get("HANDOFF_RUN", "").strip()
if run:
    run_note = f"given as {run_variable} on make's command line"
else:
    run = "unnamed"
    run_note = f"{run_variable} was not given on make's command line, so the run is unnamed"
print(f"manifest: {level} run {run} ({run_note})")

# Take the commit and the state of the work tree
commit = git("rev-parse", "HEAD")
changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
dirty = bool(changed)
commit_note = "HEAD of the work tree when the hand-off was written"
if dirty:
    commit_note += f", with {len(changed)} changed or untracked paths"
print(f"manifest: {level} commit {commit}{' (dirty)' if dirty else ''}")

# Read the read-back results
summary_path = os.path.join(work, "read_back.txt")
if not os.path.isfile(summary_path):
    sys.exit(f"manifest: no read-back results in {summary_path}")
with open(summary_path) as stream:
    read_back = [line.strip() for line in stream if line.strip()]
clock_line = next((line for line in read_back if line.startswith("clock_layers ")), "")
clock_match = re.search(r"verdict (PASS|FAIL)", clock_line)
if not clock_match:
    sys.exit("manifest: the read-back results give no clock layer verdict")
clock_verdict = clock_match.group(1)
if clock_verdict == "FAIL":
    print(f"manifest: warning: the clock layer check of {level} fails, as the manifest records")

# Take the verdict of each corner's model against the level's port timing
model_ports = {}
for corner in ("slow", "typical", "fast"):
    line = next((line for line in read_back if line.startswith(f"model_ports_{corner} ")), "")
    match = re.search(r"verdict (PASS|FAIL)", line)
    if not match:
        sys.exit(f"manifest: the read-back results give no verdict of the {corner} model's ports")
    model_ports[corner] = line.split(" PASS ", 1)[-1]
    if match.group(1) == "FAIL":
        print(f"manifest: warning: the {corner} model of {level} differs from the level's port timing, as the manifest records")

# Hash every view
support_files = {os.path.basename(path) for path in os.environ.get("HANDOFF_SDC_FILES", "").split()}
files = []
for name in sorted(os.listdir(out)):
    if name == "manifest.json":
        continue
    entry = describe(name)
    if entry is None:
        sys.exit(f"manifest: {os.path.join(out, name)} is no view of the hand-off")
    path = os.path.join(out, name)
    entry["bytes"] = os.path.getsize(path)
    entry["sha256"] = sha256(path)
    files.append(entry)
    print(f"manifest: {entry['sha256'][:16]} {name}")

database = os.environ["HANDOFF_ODB"]
manifest = {
    "level": level,
    "run": run,
    "run_note": run_note,
    "commit": commit,
    "commit_dirty": dirty,
    "commit_note": commit_note,
    "database": {"path": database, "sha256": sha256(database)},
    "layout_source": {"path": os.environ["HANDOFF_GDS"], "sha256": sha256(os.environ["HANDOFF_GDS"])},
    "clock_layers": clock_verdict,
    "model_ports": model_ports,
    "read_back": read_back,
    "files": files,
}
with open(manifest_path + ".new", "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
os.replace(manifest_path + ".new", manifest_path)
print(f"manifest: wrote {manifest_path}, {len(files)} files")
