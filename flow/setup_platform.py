#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys
import tempfile

WITHDRAWN = "fakeram_256x64"
BINARY_SUFFIXES = (".gz", ".gds", ".gds2", ".oas", ".png", ".jpg")


def source_files(root):
    for folder, subfolders, names in os.walk(root):
        subfolders.sort()
        for name in sorted(names):
            path = os.path.join(folder, name)
            yield os.path.relpath(path, root), path


def digest(root):
    total = hashlib.sha256()
    total.update(WITHDRAWN.encode())
    with open(__file__, "rb") as script:
        total.update(script.read())
    for relative, path in source_files(root):
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        total.update(f"{relative}\0{content}\n".encode())
    return total.hexdigest()


def is_binary(path, content):
    return path.endswith(BINARY_SUFFIXES) or b"\0" in content[:8192]


def copy_without_macro(source, target):
    dropped = []
    edited = []
    marker = WITHDRAWN.encode()
    for relative, path in source_files(source):
        if WITHDRAWN in os.path.basename(relative):
            dropped.append(relative)
            continue
        destination = os.path.join(target, relative)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        with open(path, "rb") as handle:
            content = handle.read()
        if marker in content:
            # a list that names the macro loses those lines; a binary view can't be edited, so stop
            if is_binary(path, content):
                sys.exit(f"setup_platform: {relative} contains {WITHDRAWN} and is not a text file")
            kept = [line for line in content.splitlines(True) if marker not in line]
            content = b"".join(kept)
            edited.append(relative)
        with open(destination, "wb") as handle:
            handle.write(content)
        shutil.copymode(path, destination)
    return dropped, edited


def check_copy(target):
    marker = WITHDRAWN.encode()
    for relative, path in source_files(target):
        if WITHDRAWN in relative:
            sys.exit(f"setup_platform: {relative} is still in the copy")
        if path.endswith(".gz"):
            continue
        with open(path, "rb") as handle:
            if marker in handle.read():
                sys.exit(f"setup_platform: {relative} still names {WITHDRAWN}")


def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--source", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--target", default="build/platform/asap7")
    arguments = parser.parse_args()

    source = os.path.abspath(arguments.source)
    target = os.path.abspath(arguments.target)
    stamp = os.path.join(target, ".source_digest")
    wanted = digest(source)

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"setup_platform: {arguments.target} is up to date")
                return

    # build beside the target and swap, so an interrupted run never leaves a partial platform
    parent = os.path.dirname(target)
    os.makedirs(parent, exist_ok=True)
    staging = tempfile.mkdtemp(prefix=".asap7.", dir=parent)
    try:
        dropped, edited = copy_without_macro(source, staging)
        if not dropped:
            sys.exit(f"setup_platform: no {WITHDRAWN} view found under {source}")
        check_copy(staging)
    except BaseException:
        shutil.rmtree(staging)
        raise
    with open(os.path.join(staging, ".source_digest"), "w") as handle:
        handle.write(wanted + "\n")
    os.chmod(staging, 0o755)

    if os.path.exists(target):
        old = target + ".old"
        shutil.rmtree(old, ignore_errors=True)
        os.rename(target, old)
        os.rename(staging, target)
        shutil.rmtree(old)
    else:
        os.rename(staging, target)

    for relative in dropped:
        print(f"setup_platform: left out {relative}")
    for relative in edited:
        print(f"setup_platform: removed {WITHDRAWN} lines from {relative}")
    print(f"setup_platform: wrote {arguments.target}")


if __name__ == "__main__":
    main()
