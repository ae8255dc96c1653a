#!/usr/bin/env python3
"""Compare two hand-off timing models of the macro table by table.

Every timing table of the new model is matched with the old model's table of the
same pin, related pin, timing type, sense and table name. The new table is
interpolated at the old table's index points that lie within its own range,
since the model writer picks each table's index points from the layout. The script prints the largest difference of each arc
kind and of the whole model, and fails when a table of one model has no match
in the other or the two differ in shape.
"""
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INDEX = re.compile(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)')
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
TABLES = {'cell_rise', 'cell_fall', 'rise_transition', 'fall_transition',
          'rise_constraint', 'fall_constraint'}


def numbers(text):
    return [float(v) for v in NUMBER.findall(text)]


def block(lines, i):
    """Return the text of the group opened on line i and the index of its last line."""
    body = [lines[i]]
    depth = lines[i].count('{') - lines[i].count('}')
    while depth > 0:
        i += 1
        body.append(lines[i])
        depth += lines[i].count('{') - lines[i].count('}')
    return '\n'.join(body), i


def tables(path):
    """Return {(pin, related, type, sense, table): (indices, values)} of a Liberty file."""
    lines = open(path).read().replace('\\\n', ' ').split('\n')
    templates = {}
    found = {}
    stack = []          # [group, name, attributes]
    i = 0
    while i < len(lines):
        line = lines[i]
        match = GROUP.match(line)
        if match:
            group, name = match.group(1), match.group(2).strip().strip('"')
            if group == 'lu_table_template':
                body, i = block(lines, i)
                templates[name] = {int(n): numbers(v) for n, v in INDEX.findall(body)}
            elif group in TABLES:
                body, i = block(lines, i)
                add_table(found, stack, group, name, body, templates, path)
            elif line.count('}') >= line.count('{'):
                pass
            else:
                stack.append([group, name, {}])
            i += 1
            continue
        match = ATTR.match(line)
        if match and stack:
            stack[-1][2][match.group(1)] = match.group(2).strip()
        if line.strip().startswith('}') and stack:
            stack.pop()
        i += 1
    return found


def add_table(found, stack, table, template, body, templates, path):
    pin = next((g for g in reversed(stack) if g[0] in ('pin', 'bus')), None)
    timing = next((g for g in reversed(stack) if g[0] == 'timing'), None)
    if pin is None or timing is None:
        return
    attrs = timing[2]
    key = (pin[1], attrs.get('related_pin', ''), attrs.get('timing_type', 'combinational'),
           attrs.get('timing_sense', ''), table)
    match = VALUES.search(body)
    if not match:
        sys.exit(f'compare models: {path}: table {key} has no values')
    index = dict(templates.get(template, {}))
    index.update({int(n): numbers(v) for n, v in INDEX.findall(body)})
    axes = [index[n] for n in sorted(index)]
    values = numbers(match.group(1))
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        sys.exit(f'compare models: {path}: table {key} has {len(values)} values for {size} index points')
    while key in found:
        key = key[:5] + (len(key) - 4,)
    found[key] = (axes, values)


def interpolate(axes, values, point):
    """Multilinear interpolation of a table at a point, within its index range."""
    if not axes:
        return values[0]
    axis = axes[0]
    stride = len(values) // len(axis)
    x = point[0]
    if len(axis) == 1:
        low = high = 0
        weight = 0.0
    else:
        high = 1
        while high < len(axis) - 1 and axis[high] < x:
            high += 1
        low = high - 1
        weight = (x - axis[low]) / (axis[high] - axis[low])
    a = interpolate(axes[1:], values[low * stride:(low + 1) * stride], point[1:])
    b = interpolate(axes[1:], values[high * stride:(high + 1) * stride], point[1:])
    return a + weight * (b - a)


def grid(axes):
    if not axes:
        return [[]]
    return [[x] + rest for x in axes[0] for rest in grid(axes[1:])]


def kind(key):
    if key[4].endswith('constraint') or 'clock_tree_path' in key[2]:
        return key[2]
    return 'clock to output' if key[4].startswith('cell') else 'output transition'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    args = parser.parse_args()
    old, new = tables(args.old), tables(args.new)
    if not old or not new:
        sys.exit('FAIL compare models: a model without timing tables')
    missing = sorted(set(old) ^ set(new))
    if missing:
        print(f'FAIL compare models: {len(missing)} tables in one model only, first {missing[0]}')
        return 1
    worst = {}
    for key in new:
        old_axes, old_values = old[key]
        new_axes, new_values = new[key]
        if len(old_axes) != len(new_axes):
            print(f'FAIL compare models: table {key} changed its dimensions')
            return 1
        # Compare at the old table's index points inside the new table's range
        diff = []
        for point, value in zip(grid(old_axes), old_values):
            if all(axis[0] <= x <= axis[-1] for axis, x in zip(new_axes, point)):
                diff.append(interpolate(new_axes, new_values, point) - value)
        if not diff:
            print(f'FAIL compare models: table {key} shares no index range with the old one')
            return 1
        low, high = min(diff), max(diff)
        entry = worst.setdefault(kind(key), [float('inf'), None, float('-inf'), None])
        if low < entry[0]:
            entry[0], entry[1] = low, key
        if high > entry[2]:
            entry[2], entry[3] = high, key
    for name, (low, low_key, high, high_key) in sorted(worst.items()):
        print(f'compare models: {name}: from {low:+.3f} ({low_key[0]}) to {high:+.3f} ({high_key[0]})')
    print(f'compare models: {len(new)} tables compared')
    return 0


if __name__ == '__main__':
    sys.exit(main())
