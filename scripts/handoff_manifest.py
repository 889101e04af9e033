#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path


def stop(message):
    print("HANDOFF MANIFEST FAIL: " + message)
    sys.exit(1)


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"],
                              capture_output=True, text=True, timeout=60)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        stop("cannot read the commit of %s (%s)" % (root, error))
    if head.returncode != 0 or not re.fullmatch(r"[0-9a-f]{40}", head.stdout.strip()):
        stop("cannot read the commit of %s: %s" % (root, head.stderr.strip() or head.stdout.strip()))
    # Files that differ from the commit are named, so that a run's own record
    # (runs/signoff.csv after --record) is told apart from an edited source
    changed = subprocess.run(["git", "-C", str(root), "diff", "--name-only", "HEAD", "--"],
                             capture_output=True, text=True, timeout=120)
    if changed.returncode != 0:
        stop("cannot compare %s with its commit: %s" % (root, changed.stderr.strip()))
    return head.stdout.strip(), changed.stdout.split()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ------------------------------------------------------------------------------
# Liberty corners
# ------------------------------------------------------------------------------

def liberty_figures(path):
    """Nominal voltage and temperature, and the sum of the cell_rise tables"""
    text = Path(path).read_text()
    voltage = re.search(r"\bnom_voltage\s*:\s*(-?[\d.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*(-?[\d.]+)", text)
    total = 0.0
    tables = 0
    for table in re.finditer(r"\bcell_rise\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for values in re.findall(r"values\s*\(([^)]*)\)", table.group(1)):
            total += sum(float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values))
        tables += 1
    return (float(voltage.group(1)) if voltage else None,
            float(temperature.group(1)) if temperature else None, total, tables)


def check_liberty(corners, problems):
    """Each view carries its own corner, and the fast one is faster"""
    sums = {}
    for name, path, voltage, temperature in corners:
        found_voltage, found_temperature, total, tables = liberty_figures(path)
        if tables == 0:
            problems.append("%s has no cell_rise table" % path)
            continue
        if found_voltage != voltage or found_temperature != temperature:
            problems.append("%s is at %s V, %s C, not the %s corner's %s V, %s C"
                            % (path, found_voltage, found_temperature, name, voltage, temperature))
        sums[name] = total
        print("liberty   %-5s %s: %s V, %s C, %d output tables" % (name, Path(path).name, found_voltage,
                                                                  found_temperature, tables))
    if "slow" in sums and "fast" in sums and not sums["fast"] < sums["slow"]:
        problems.append("the fast view's delays are not below the slow view's (sum %.3f against %.3f ns), "
                        "so it was written with the slow corner loaded" % (sums["fast"], sums["slow"]))


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def write(arguments):
    root = Path(arguments.root).resolve()
    views = Path(arguments.views)
    if not arguments.run:
        stop("no run name; set HANDOFF_RUN_NAME")
    commit, changed = commit_of(root)

    # A manifest never outlives the views it was written for
    Path(arguments.out).unlink(missing_ok=True)

    rows = []
    problems = []
    for entry in arguments.view:
        name, _, origin = entry.partition("=")
        path = views / name
        if not path.is_file():
            problems.append("view %s is missing" % path)
            continue
        if path.stat().st_size == 0:
            problems.append("view %s is empty" % path)
            continue
        rows.append((name, path.stat().st_size, digest(path), origin))
    listed = {entry.partition("=")[0] for entry in arguments.view}
    listed.add(Path(arguments.out).name)
    for path in sorted(views.iterdir()):
        if path.name not in listed and not path.name.endswith(".new"):
            problems.append("%s is in the views folder but is no listed view" % path.name)

    corners = []
    for entry in arguments.liberty:
        try:
            name, path, voltage, temperature = entry.split(":")
            corners.append((name, views / path, float(voltage), float(temperature)))
        except ValueError:
            stop("unread --liberty %s" % entry)
    if corners and not problems:
        check_liberty(corners, problems)

    if problems:
        for message in problems:
            print("FAIL  " + message)
        stop("%d problems, no manifest written" % len(problems))

    width = max(len(name) for name, _, _, _ in rows)
    lines = [
        "# Generated by scripts/handoff_manifest.py (make handoff); do not edit.",
        "# Run       %s" % arguments.run,
        "# Commit    %s%s" % (commit, " with local changes to %s" % ", ".join(changed) if changed else ""),
        "# Database  %s" % arguments.source,
        "",
        "%-*s  %12s  %-64s  %s" % (width, "view", "bytes", "sha256", "made from"),
    ]
    for name, size, sha, origin in rows:
        lines.append("%-*s  %12d  %-64s  %s" % (width, name, size, sha, origin))
    output = Path(arguments.out)
    output.with_name(output.name + ".new").write_text("\n".join(lines) + "\n")
    os.replace(output.with_name(output.name + ".new"), output)
    print("\n".join(lines[1:4]))
    print("handoff_manifest: %d views, %.1f MB, written to %s"
          % (len(rows), sum(size for _, size, _, _ in rows) / 1e6, output))


# ------------------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------------------

def read_manifest(path):
    if not Path(path).is_file():
        stop("no manifest %s; run make handoff first" % path)
    header = {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"# (Run|Commit|Database)\s+(.*)", line)
        if found:
            header[found.group(1)] = found.group(2)
        elif line and not line.startswith("#") and not line.startswith("view "):
            name, size, sha = line.split()[:3]
            rows[name] = (int(size), sha)
    if "Run" not in header or "Commit" not in header or not rows:
        stop("%s is not a manifest of this script" % path)
    return header, rows


def copy(arguments):
    header, rows = read_manifest(arguments.manifest)
    source = Path(arguments.view)
    if source.resolve() != Path(arguments.manifest).resolve():
        if source.name not in rows:
            stop("%s is not in the manifest %s" % (source.name, arguments.manifest))
        if not source.is_file() or digest(source) != rows[source.name][1]:
            stop("%s differs from the manifest %s; run make handoff again" % (source, arguments.manifest))

    text = source.read_text()
    if "Generated by" not in "\n".join(text.splitlines()[:3]):
        mark = ".. " if source.suffix == ".rst" else "# "
        sha, _, rest = header["Commit"].partition(" ")
        commit = sha[:12] + (" " + rest if rest else "")
        text = "%sGenerated by %s for run %s, commit %s; do not edit.\n%s" % (
            mark, arguments.origin, header["Run"], commit, text)
    Path(arguments.to).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.to).write_text(text)
    print("handoff_manifest: %s of run %s copied to %s" % (source.name, header["Run"], arguments.to))


def main():
    parser = argparse.ArgumentParser(description="Manifest and committed copies of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the manifest of the views folder")
    writer.add_argument("--views", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--run", default="", help="name of the run that made the database")
    writer.add_argument("--root", required=True, help="the checkout, for its commit")
    writer.add_argument("--source", required=True, help="database the views were made from")
    writer.add_argument("--view", action="append", default=[], metavar="FILE=ORIGIN")
    writer.add_argument("--liberty", action="append", default=[], metavar="CORNER:FILE:VOLTS:CELSIUS")

    copier = commands.add_parser("copy", help="copy a text view with a generated header")
    copier.add_argument("--manifest", required=True)
    copier.add_argument("--view", required=True)
    copier.add_argument("--to", required=True)
    copier.add_argument("--origin", required=True, help="script that wrote the view")

    arguments = parser.parse_args()
    if arguments.command == "write":
        if not arguments.view:
            stop("no view listed")
        write(arguments)
    else:
        copy(arguments)


if __name__ == "__main__":
    main()
