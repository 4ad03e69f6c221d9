#!/usr/bin/env python3
"""Manifest of a hand-off folder: the commit, and each file's origin, size and SHA-256."""

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


class ManifestError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_origin(stamp):
    stamp = Path(stamp)
    if not stamp.is_file():
        raise ManifestError(f"no stamp {stamp}: the stage has not completed")
    return f"stage {stamp.stem}, stamp {stamp.read_text().strip()} ({stamp})"


def committed_origin(source, copy):
    source = Path(source)
    if not source.is_file():
        raise ManifestError(f"no committed file {source}")
    if copy.is_file() and sha256(copy) != sha256(source):
        raise ManifestError(f"{copy} differs from {source}")
    blob = git("rev-parse", f"HEAD:{source}").strip()
    changed = git("status", "--porcelain", "--", str(source)).strip()
    state = "changed in the work tree" if changed else "as committed"
    return f"{source}, blob {blob} at HEAD, {state}"


def run_origin(text, path):
    if not path.is_file():
        return text
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return f"{text}, written {written:%Y-%m-%d %H:%M} UTC"


def sourced_notes(folder, names):
    notes = []
    for name in names:
        if not name.endswith(".sdc"):
            continue
        for line in (folder / name).read_text().splitlines():
            found = re.match(r"\s*source\s+(.+?)\s*$", line)
            if not found:
                continue
            target = found.group(1)
            # A path that Tcl builds names its file last, in the folder of the one that reads it.
            if target.startswith("["):
                target = target.rstrip("]").split()[-1]
            if not (folder / Path(target).name).is_file():
                notes.append(f"{name} sources {target}, which comes with the sign-off installation "
                             "and is not part of this hand-off. It must be present where the constraints are read.")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder, into which the manifest is written")
    parser.add_argument("--title", required=True)
    parser.add_argument("--stage", nargs="+", action="append", default=[], metavar=("STAMP", "FILE"),
                        help="files that the stage of STAMP wrote")
    parser.add_argument("--committed", nargs="+", action="append", default=[], metavar="SOURCE",
                        help="committed files, copied under their own names")
    parser.add_argument("--run", nargs="+", action="append", default=[], metavar=("TEXT", "FILE"),
                        help="files from a run that is not a stage, named by TEXT")
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    try:
        origins = {}
        for stamp, *names in arguments.stage:
            origin = stage_origin(stamp)
            for name in names:
                origins[name] = origin
        for sources in arguments.committed:
            for source in sources:
                origins[Path(source).name] = committed_origin(source, folder / Path(source).name)
        for text, *names in arguments.run:
            for name in names:
                origins[name] = run_origin(text, folder / name)
        if not origins:
            raise ManifestError("no files listed")

        missing = [name for name in origins if not (folder / name).is_file()]
        if missing:
            raise ManifestError(f"missing from {folder}: {', '.join(missing)}")
        present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
        stray = sorted(present - set(origins) - {MANIFEST})
        if stray:
            raise ManifestError(f"files in {folder} that no stage or run lists: {', '.join(stray)}")

        head = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
        rows = [(name, (folder / name).stat().st_size, sha256(folder / name), origins[name])
                for name in sorted(origins)]
        notes = arguments.note + sourced_notes(folder, origins)
    except (ManifestError, OSError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    now = datetime.datetime.now(datetime.timezone.utc)
    lines = [arguments.title, "", f"commit {head}"]
    if changes:
        lines.append(f"The work tree had changes in {len(changes)} paths:")
        lines += [f"    {change}" for change in changes]
    else:
        lines.append("The work tree had no changes.")
    lines += [f"written {now:%Y-%m-%d %H:%M} UTC", ""]
    width = max(len(name) for name, *_ in rows)
    lines.append(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  origin")
    lines += [f"{name:<{width}}  {size:>10}  {digest}  {origin}" for name, size, digest, origin in rows]
    if notes:
        lines += ["", "Notes", ""]
        lines += [f"- {note}" for note in notes]
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {folder / MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
