#!/usr/bin/env python3
# Release 1.2 changes no slice file: the files that the 1.2 configurations name for the slice must equal
# those of the 1.1 configurations byte for byte
import argparse
import hashlib
import sys
import tomllib


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included_files = config.get("include", [])
    for included in [included_files] if isinstance(included_files, str) else included_files:
        for key, value in load(included).items():
            config.setdefault(key, value)
    return config


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def slice_macro(config):
    found = [macro for macro in config.get("macro", []) if macro.get("name") == "oct_slice"]
    if len(found) != 1:
        return None
    files = {"lef": found[0].get("lef")}
    for corner, path in found[0].get("lib", {}).items():
        files[f"lib {corner}"] = path
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("OLD", "NEW"))
    arguments = parser.parse_args()

    pairs = []
    old, new = (load(path) for path in arguments.slice)
    for key, path in sorted(old.get("files", {}).items()):
        pairs.append((f"slice {key}", path, new.get("files", {}).get(key)))
    pairs.append(("slice frozen start", old.get("frozen", {}).get("start"), new.get("frozen", {}).get("start")))
    old_top, new_top = (slice_macro(load(path)) for path in arguments.top)
    if old_top is None or new_top is None:
        sys.exit("FAIL slice_kept: a top configuration has no single oct_slice macro")
    for key, path in sorted(old_top.items()):
        pairs.append((f"top's slice {key}", path, new_top.get(key)))

    failed = 0
    for name, old_path, new_path in pairs:
        if not old_path or not new_path:
            print(f"FAIL slice_kept {name}: named by one configuration only")
            failed += 1
            continue
        try:
            old_digest, new_digest = digest(old_path), digest(new_path)
        except OSError as error:
            print(f"FAIL slice_kept {name}: {error}")
            failed += 1
            continue
        if old_digest == new_digest:
            print(f"PASS slice_kept {name}: {new_path} equals {old_path} (sha256 {new_digest[:12]})")
        else:
            print(f"FAIL slice_kept {name}: {new_path} differs from {old_path}")
            failed += 1
    print(f"{len(pairs) - failed} of {len(pairs)} slice files kept")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
