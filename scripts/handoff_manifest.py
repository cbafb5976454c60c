#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

# A few bytes that each kind of view must hold, at its start or near its end
SIGNATURES = {
    ".gds": ("head", b"\x00\x06\x00\x02"),
    ".lef": ("tail", b"END LIBRARY"),
    ".lib": ("head", b"library"),
    ".spef": ("head", b"*SPEF"),
    ".v": ("tail", b"endmodule"),
    ".sdc": ("head", b"create_clock"),
}
WINDOW = 65536


def fail(message, stale=None):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    if stale and os.path.exists(stale):
        os.remove(stale)
    sys.exit(1)


def check_view(path):
    if not os.path.isfile(path):
        return "missing"
    size = os.path.getsize(path)
    if size == 0:
        return "empty"
    suffix = os.path.splitext(path)[1]
    if suffix not in SIGNATURES:
        return f"no check for {suffix or 'a file without suffix'}"
    where, mark = SIGNATURES[suffix]
    with open(path, "rb") as view:
        if where == "tail":
            view.seek(max(0, size - WINDOW))
        text = view.read(WINDOW)
    if mark not in text:
        return f"{mark.decode(errors='replace')!r} not found in its {where}"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args, stale=None):
    result = subprocess.run(["git", "-C", root, *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}", stale=stale)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("--root", required=True, help="source repository")
    parser.add_argument("--out", required=True, help="manifest to write, beside the views")
    parser.add_argument("views", nargs="+", help="every file of the hand-off")
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.out))
    names = []
    problems = []
    for view in args.views:
        if os.path.dirname(os.path.abspath(view)) != folder:
            problems.append(f"{view}: not in {folder}")
            continue
        problem = check_view(view)
        if problem:
            problems.append(f"{view}: {problem}")
        names.append(os.path.basename(view))

    # A file that no rule names would go out unlisted.
    if os.path.isdir(folder):
        own = {os.path.basename(args.out), os.path.basename(args.out) + ".tmp"}
        for name in sorted(set(os.listdir(folder)) - set(names) - own):
            problems.append(f"{os.path.join(folder, name)}: not a listed view")

    if problems:
        for problem in problems:
            print(f"handoff_manifest: {problem}", file=sys.stderr)
        fail(f"{len(problems)} problem(s), no manifest written", stale=args.out)

    commit = git(args.root, "rev-parse", "HEAD", stale=args.out).strip()
    changes = git(args.root, "status", "--porcelain", "--untracked-files=all", stale=args.out).splitlines()

    lines = [f"commit {commit}"]
    lines += [f"changed {change}" for change in changes]
    lines.append("")
    lines.append(f"{'sha256':64}  {'bytes':>12}  file")
    for name in sorted(names):
        path = os.path.join(folder, name)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):12d}  {name}")

    with open(args.out + ".tmp", "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_manifest: {len(names)} views, commit {commit[:12]}"
          + (f", {len(changes)} changed source files" if changes else ""))


if __name__ == "__main__":
    main()
