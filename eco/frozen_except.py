#!/usr/bin/env python3
"""Frozen exceptions of an ECO's sign-off configuration, from the ECO stage's lists."""
import argparse
import json
import re
import sys
from pathlib import Path

BEGIN = "# begin: exceptions written by eco/frozen_except.py"
END = "# end: exceptions"


def printed(name):
    return name.replace("\\", "")


def register(name):
    return printed(name).split("$", 1)[0]


def quoted(names, indent="    "):
    return "".join(f'{indent}"{name}",\n' for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the ECO stage's list of added, removed and rewired cells")
    parser.add_argument("--summary", required=True, help="the netlist patch's figures")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the configuration instead of writing it")
    args = parser.parse_args()

    summary = json.loads(Path(args.summary).read_text())
    added, removed, rewired = [], [], []
    for line in Path(args.cells).read_text().splitlines():
        fields = line.split()
        if fields[0] == "added":
            added.append(fields[1])
        elif fields[0] == "removed":
            removed.append(fields[1])
        elif fields[0] == "rewired":
            rewired.append(fields[1])
    new_registers = [printed(name) for name in summary["registers_added"]]
    changed = sorted(register(name) for name in summary["registers_changed"])
    if not new_registers or not changed:
        sys.exit("FAIL frozen exceptions: the patch adds or changes no register")

    block = [BEGIN,
             "# Added flops: new sinks of the clock tree and new registers",
             "except = [\n" + quoted(new_registers) + quoted(sorted({register(name) for name in new_registers}))
             + "    # Registers whose next state the change alters\n" + quoted(changed)
             + "    # Flops whose scan input now comes from a new flop, where a new flop joined a chain\n"
             + quoted(sorted(register(name) for name in rewired))
             + "    # Gates of the old next-state logic that drive nothing after the change, removed\n"
             + quoted(sorted(printed(name) for name in removed)) + "]",
             END]
    text = "\n".join(block)

    config = Path(args.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        sys.exit(f"FAIL frozen exceptions: {args.config} has no block to write")
    written = pattern.sub(lambda match: text, config)
    if args.check:
        if written != config:
            sys.exit(f"FAIL frozen exceptions: {args.config} differs from the ECO stage's lists; "
                     f"run make ECO=... frozen-except and commit it")
        print(f"PASS frozen exceptions: {args.config} names the {len(new_registers)} added flops, "
              f"{len(changed)} changed registers, {len(rewired)} rewired scan inputs and {len(removed)} removed gates")
    else:
        Path(args.config).write_text(written)
        print(f"frozen exceptions: {args.config} written")


if __name__ == "__main__":
    main()
