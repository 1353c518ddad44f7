import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# The SRAM banks (fakeregfile_128x64) have a typical timing view and a LEF abstract only.
ESTIMATES = [
    {
        "figures": "setup and hold of every path through an SRAM bank inside recovery_slice, at every corner",
        "reason": "the banks are timed by their typical view at SS, TT and FF, derated by 10% early and late",
    },
    {
        "figures": "power on the workload and static IR drop of both levels",
        "reason": "the banks' power comes from their typical view, and the drop follows from the power",
    },
    {
        "figures": "GDS, DRC and LVS inside the banks",
        "reason": "the banks are empty cells in both GDS files",
    },
]
NOTE = ("The Liberty views carry no arc through a bank, since every port of recovery_slice has its own register "
        "beside the pin.")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, required=True):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        if required:
            sys.exit(f"handoff_manifest: {' '.join(command)} did not run: {error}")
        return None
    text = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or not text:
        if required:
            sys.exit(f"handoff_manifest: {' '.join(command)} gave no version (exit {result.returncode})")
        return None
    return text.splitlines()[0].strip()


def klayout_module():
    import klayout
    version = getattr(klayout, "__version__", "")
    if not version:
        sys.exit("handoff_manifest: the klayout module gives no version")
    return version


# The corner's process, voltage and temperature, from a Liberty view's header
def conditions(library):
    text = library.read_text()[:4000]
    found = {}
    for key in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([-0-9.]+)", text)
        if not match:
            sys.exit(f"handoff_manifest: {library} has no {key}")
        found[key] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "FILE"),
                        help="a level's folder, then every file that it must hold")
    parser.add_argument("--input", nargs=3, action="append", default=[], metavar=("LEVEL", "KIND", "PATH"))
    args = parser.parse_args()

    # FILES
    levels = {}
    missing = []
    for name, *files in args.level:
        if not files:
            sys.exit(f"handoff_manifest: no files listed for {name}")
        entries = {}
        for file in files:
            path = args.output / name / file
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(str(path))
                continue
            entries[file] = {"bytes": path.stat().st_size, "sha256": sha256(path)}
        levels[name] = {"files": entries, "inputs": {}}
    if missing:
        for path in missing:
            print(f"handoff_manifest: {path} is missing or empty", file=sys.stderr)
        sys.exit(1)

    # INPUTS
    for level, kind, value in args.input:
        if level not in levels:
            sys.exit(f"handoff_manifest: input {kind} names an unknown level {level}")
        path = Path(value)
        paths = sorted(path.glob("*.spef")) if path.is_dir() else [path]
        if not paths or not all(item.is_file() for item in paths):
            sys.exit(f"handoff_manifest: input {value} is missing")
        levels[level]["inputs"][kind] = {str(item): sha256(item) for item in paths}

    # CORNERS
    corners = {}
    for name, level in levels.items():
        for file in level["files"]:
            match = re.fullmatch(rf"{name}_(slow|typical|fast)\.lib", file)
            if match:
                corners.setdefault(match.group(1), conditions(args.output / name / file))

    # PROVENANCE
    commit = run(["git", "-C", str(args.root), "rev-parse", "HEAD"])
    changed = subprocess.run(["git", "-C", str(args.root), "status", "--porcelain", "--untracked-files=all"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    tools = {
        "openroad": run(["openroad", "-version"]),
        "yosys": run(["yosys", "-V"]),
        "klayout": run(["klayout", "-v"]),
        "klayout_python": klayout_module(),
        "signoff": run(["signoff", "--version"], required=False),
    }

    manifest = {
        "commit": commit,
        "uncommitted": [line[3:] for line in changed],
        "tools": tools,
        "corners": corners,
        "levels": levels,
        "estimates": ESTIMATES,
        "note": NOTE,
    }
    target = args.output / "manifest.json"
    target.write_text(json.dumps(manifest, indent=2) + "\n")

    for name, level in levels.items():
        for file, entry in level["files"].items():
            print(f"{entry['sha256']}  {entry['bytes']:>11}  {name}/{file}")
    if changed:
        print(f"handoff_manifest: {len(changed)} files differ from commit {commit[:7]} or are not in it")
    print(f"handoff_manifest: wrote {target}")


if __name__ == "__main__":
    main()
