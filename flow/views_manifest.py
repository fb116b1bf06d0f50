#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_manifest.py : list of the hand-off files with their hashes
# ---------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys

from views_signoff import sha256


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"views_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip()


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off views.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--flow", required=True)
    args = parser.parse_args()

    target = os.path.join(args.views, "manifest.json")
    files = []
    for folder, _, names in sorted(os.walk(args.views)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            if path == target:
                continue
            files.append({"path": os.path.relpath(path, args.views),
                          "bytes": os.path.getsize(path),
                          "sha256": sha256(path)})

    # Changes in the checkout are listed, since the views then differ from
    # what the commit alone would build.
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    report = json.load(open(os.path.join(args.run, "report.json")))
    manifest = {
        "design": "sqm_chip",
        "commit": git("rev-parse", "HEAD").strip(),
        "uncommitted_changes": changed,
        "layout": os.path.realpath(args.flow),
        "signoff_run": os.path.realpath(args.run),
        "signoff_verdict": report.get("verdict"),
        "signoff_version": report.get("version"),
        "files": files,
    }
    with open(target, "w") as out:
        json.dump(manifest, out, indent=1)
        out.write("\n")
    print(f"views: manifest of {len(files)} files, commit {manifest['commit'][:12]}"
          + (f" with {len(changed)} changed files" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
