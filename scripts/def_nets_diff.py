#!/usr/bin/env python3
import sys


def statements(path):
    nets = {}
    outside = []
    with open(path, newline="") as handle:
        lines = handle.readlines()
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END NETS"))
    current = None
    for line in lines[start + 1 : end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            nets[current] = []
        nets[current].append(line)
    outside = lines[:start + 1] + lines[end:]
    return nets, outside


def main():
    before_path, after_path, list_path = sys.argv[1:4]
    with open(list_path) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    before, before_outside = statements(before_path)
    after, after_outside = statements(after_path)
    problems = []
    if before_outside != after_outside:
        problems.append("lines outside NETS differ")
    if set(before) != set(after):
        problems.append(f"net names differ ({len(set(before) ^ set(after))} names)")
    same = changed = 0
    for name, lines in before.items():
        if name in listed:
            changed += after.get(name) != lines
            continue
        if after.get(name) == lines:
            same += 1
        else:
            problems.append(f"net {name} differs")
    print(f"unlisted nets identical: {same}, listed nets changed: {changed} of {len(listed)}")
    for problem in problems[:20]:
        print("def_nets_diff: " + problem)
    sys.exit(1 if problems else 0)


main()
