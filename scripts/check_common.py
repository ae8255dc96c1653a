# Common parts of the project checks

import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                 "platforms/asap7")))
LIBRARY_DIR = PLATFORM_DIR / "lib" / "NLDM"
CELL_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = ("LVT", "RVT", "SLVT")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(message, flush=True)


def corner_libraries(corner):
    files = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavour} {corner} library in {LIBRARY_DIR}")
            files.append(found[0])
    return files


def macro_libraries():
    return [LIBRARY_DIR / "fakeram_256x64.lib", LIBRARY_DIR / "fakeram_256x128.lib"]


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty cells

def _liberty_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def _group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise CheckError("unbalanced Liberty group")


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*", text):
            body = _group_body(text, text.index("{", match.end() - 1))
            cell = {"pins": {}, "ff": None, "icg": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) in ("input", "output", "inout"):
                    cell["pins"][pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = _group_body(body, flop.end() - 1)
                clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["ff"] = (flop.group(1), flop.group(2), clocked, state)
            if re.search(r"\blatch\s*\(", body) and not cell["icg"]:
                cell["latch"] = True
            cells[match.group(1)] = cell
    return cells


def write_cell_models(cells, used, path):
    """Write zero-delay models of the used cells, with flops on non-blocking assignments."""
    lines = ["// Zero-delay cell models written from the kit's Liberty", ""]
    for name in sorted(used):
        if name not in cells:
            raise CheckError(f"cell {name} has no Liberty model")
        cell = cells[name]
        pins = cell["pins"]
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin, (direction, _) in pins.items():
            lines.append(f"  {direction} {pin};")
        if cell["icg"]:
            lines += ["  reg open_enable;",
                      "  always @(CLK or ENA or SE) if (!CLK) open_enable <= ENA | SE;",
                      "  assign GCLK = CLK & open_enable;"]
        elif cell["ff"]:
            state, inverse, clocked, next_state = cell["ff"]
            edge = "negedge" if clocked.startswith("!") else "posedge"
            lines += [f"  reg {state};",
                      f"  always @({edge} {clocked.lstrip('!')}) {state} <= {_liberty_expression(next_state)};",
                      f"  wire {inverse} = ~{state};"]
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    lines.append(f"  assign {pin} = {_liberty_expression(function)};")
        elif cell.get("latch"):
            raise CheckError(f"latch cell {name} is not modelled")
        else:
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    if function is None:
                        raise CheckError(f"output {name}/{pin} has no function")
                    lines.append(f"  assign {pin} = {_liberty_expression(function)};")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Flat netlists

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Return the top module's instances as name -> (cell, {pin: net}), and its assigns."""
    text = read_text(path)
    if text.count("\nmodule ") + text.startswith("module ") == 0:
        raise CheckError(f"no module in {path}")
    body = text[text.index(";", text.index("module ")) + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, ports = match.groups()
        if cell in KEYWORDS:
            continue
        instances[name.lstrip("\\").strip()] = (cell, dict(CONNECTION.findall(ports)))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M))
    if not instances:
        raise CheckError(f"no instance parsed in {path}")
    return instances, assigns


def used_cells(instances):
    return {cell for cell, _ in instances.values()}
