#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "scan_shift")

# View kind of each file name, with the corner where the name holds one
KINDS = (
    (r"lfe\.gds", "layout (GDS), as sign-off reads it"),
    (r"lfe\.def", "routed block (DEF), read by the rule check"),
    (r"lfe\.lef", "abstract (LEF)"),
    (r"lfe\.v", "netlist (Verilog)"),
    (r"lfe_pwr\.v", "netlist with supply pins (Verilog)"),
    (r"lfe_(func|scan_shift)_standalone\.sdc", "standalone constraints"),
    (r"lfe_(?P<corner>[a-z]+_[0-9n]+C_[0-9v]+)\.lib",
     "timing model (Liberty) of the functional mode, with the reset bounds and without the exceptions of the "
     "constraints that use -through or -to"),
    (r"lfe_scan_shift_(?P<corner>[a-z]+_[0-9n]+C_[0-9v]+)\.lib",
     "timing model (Liberty) of scan shift, without the exceptions of the constraints that use -through or -to"),
    (r"lfe_(?P<corner>[a-z]+_[0-9n]+C_[0-9v]+)\.spef", "parasitics (SPEF), extracted with the kit's rules as in sign-off"),
    (r"rules/flow/rules\.tcl", "rule set-up script"),
    (r"rules/scripts/check_rules\.tcl", "rule check of a routed block"),
    (r"rules/(flow/settings|flow/kit|tools/pnr_hooks)\.tcl", "input of the rule scripts"),
    (r"rules/rules/(reserved_tracks|padding|clock_trunk)\.tcl", "rules as the set-up wrote them for this block"),
    (r"rules/kit/sky130_sram_2kbyte_1rw1r_32x512_8\.(lef|lib)", "macro view that the rule check reads"),
)


def expected_files():
    names = ["lfe.gds", "lfe.def", "lfe.lef", "lfe.v", "lfe_pwr.v"]
    names += [f"lfe_{mode}_standalone.sdc" for mode in MODES]
    for corner in CORNERS:
        names += [f"lfe_{corner}.lib", f"lfe_scan_shift_{corner}.lib", f"lfe_{corner}.spef"]
    names += ["rules/flow/rules.tcl", "rules/flow/settings.tcl", "rules/flow/kit.tcl", "rules/tools/pnr_hooks.tcl",
              "rules/scripts/check_rules.tcl", "rules/rules/reserved_tracks.tcl", "rules/rules/padding.tcl",
              "rules/rules/clock_trunk.tcl", "rules/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
              "rules/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]
    return names


def kind_of(name):
    for pattern, kind in KINDS:
        match = re.fullmatch(pattern, name)
        if match:
            corner = match.groupdict().get("corner") or ""
            if "standalone" in kind:
                kind = f"{kind}, {match.group(1)}"
            return kind, corner
    return None, None


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", "-C", REPOSITORY, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def source_differences(stamps, commit):
    # Compare the sources that the build's stamps hashed with the commit's
    tracked = set(git("ls-files").splitlines())
    compared = set()
    differ = set()
    for stamp in stamps:
        if not os.path.isfile(stamp):
            sys.exit(f"manifest: FAIL, no stamp {stamp}")
        with open(stamp) as source:
            for line in source:
                words = line.split(None, 1)
                if len(words) != 2 or words[0] == "value":
                    continue
                digest, path = words[0], words[1].strip()
                if path not in tracked:
                    continue
                compared.add(path)
                blob = subprocess.run(["git", "-C", REPOSITORY, "show", f"{commit}:{path}"], capture_output=True)
                if blob.returncode != 0 or hashlib.sha256(blob.stdout).hexdigest() != digest:
                    differ.add(path)
    return compared, sorted(differ)


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their corner, commit and checksum.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("manifest", nargs="?", help="manifest to write; FOLDER/manifest.csv by default")
    parser.add_argument("--stamps", nargs="*", default=[], help="input stamps of the stages that built the block")
    args = parser.parse_args()
    folder = args.folder
    manifest = args.manifest or os.path.join(folder, "manifest.csv")
    if not os.path.isdir(folder):
        sys.exit(f"manifest: no folder {folder}")

    # Read the commit and the state of the working tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty, {len(changed)} paths changed or untracked" if changed else "clean"
    print(f"manifest: commit {commit}, working tree {tree}", flush=True)

    # Compare the block's sources with the commit
    # The commit is the one checked out when the manifest is written. The stage stamps show whether the block
    # was built from that commit's sources.
    sources = "not compared"
    if args.stamps:
        compared, differ = source_differences(args.stamps, commit)
        if not compared:
            sys.exit(f"manifest: FAIL, no tracked source in {' '.join(args.stamps)}")
        if differ:
            sources = f"{len(differ)} of {len(compared)} sources differ from the commit: {' '.join(differ)}"
        else:
            sources = f"all {len(compared)} sources as in the commit"
        print(f"manifest: block built with {sources}", flush=True)

    # Require every expected view
    names = []
    for root, _, files in os.walk(folder):
        for file in files:
            path = os.path.join(root, file)
            name = os.path.relpath(path, folder)
            if name != "manifest.csv" and os.path.abspath(path) != os.path.abspath(manifest):
                names.append(name)
    names.sort()
    missing = [name for name in expected_files() if name not in names]
    empty = [name for name in names if os.path.getsize(os.path.join(folder, name)) == 0]
    unknown = [name for name in names if kind_of(name)[0] is None]
    for name in missing:
        print(f"manifest: missing view {name}", flush=True)
    for name in empty:
        print(f"manifest: empty file {name}", flush=True)
    for name in unknown:
        print(f"manifest: no view kind for {name}", flush=True)
    if missing or empty or unknown:
        sys.exit(f"manifest: FAIL, {len(missing)} views missing, {len(empty)} empty, {len(unknown)} unknown in {folder}")

    # Hash and list every file
    rows = []
    for name in names:
        print(f"manifest: hashing {name}", flush=True)
        kind, corner = kind_of(name)
        rows.append({"file": name, "view": kind, "corner": corner, "commit": commit, "tree": tree,
                     "sources": sources, "sha256": sha256_of(os.path.join(folder, name))})
    with open(manifest, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=["file", "view", "corner", "commit", "tree", "sources", "sha256"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: PASS, wrote {len(rows)} files to {manifest}", flush=True)


if __name__ == "__main__":
    main()
