#!/usr/bin/env python3
# =============================================================================
# config_sdc.py    One mode's constraints as a sign-off configuration reads them
# =============================================================================
"""Join the SDC files that one mode of a sign-off configuration reads, in
their order, into one file.

The hand-off constraints of a grade are written from this file and read back
against it, so they are the set that the layout was signed off with. A
configuration without the mode, a mode without files or a file that is
missing stops the script. The output is replaced only when its content
changes.

    config_sdc.py --config signoff/rs_encoder.toml --mode func --out FILE
"""

import argparse
import os
import sys
import tomllib


def mode_files(config_path, mode_name):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == mode_name]
    if len(modes) != 1:
        sys.exit(f"{config_path}: {len(modes)} modes named {mode_name}, expected one")
    files = modes[0].get("sdc", [])
    if isinstance(files, str):
        files = [files]
    if not files:
        sys.exit(f"{config_path}: mode {mode_name} reads no SDC")
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"{config_path}: mode {mode_name} reads {path}, which is missing")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = mode_files(args.config, args.mode)
    parts = [f"# mode {args.mode} of {args.config}: {' '.join(files)}\n"]
    for path in files:
        with open(path) as handle:
            text = handle.read()
        parts.append(f"\n# ---- {path}\n")
        parts.append(text if text.endswith("\n") else text + "\n")
    joined = "".join(parts)

    if os.path.isfile(args.out):
        with open(args.out) as handle:
            if handle.read() == joined:
                print(f"constraint set: {args.out} unchanged ({len(files)} files)")
                return
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(joined)
    print(f"constraint set: {args.out} from {len(files)} files")


if __name__ == "__main__":
    main()
