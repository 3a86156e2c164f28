#!/usr/bin/env python3
"""Compares the worst slacks of the hand-off constraints with those of the project constraints."""
import argparse
import re
import sys

ROW = re.compile(r'^(\w+)\s+(\w+)\s+(setup|hold)\s+(-?\d+(?:\.\d+)?)$')


def read_table(paths):
    table = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f'compare_slack: {error}')
        if not lines or not lines[0].split()[:3] == ['mode', 'corner', 'check']:
            sys.exit(f'compare_slack: {path} has no slack table')
        if len(lines) < 2:
            sys.exit(f'compare_slack: {path} holds no slack')
        for line in lines[1:]:
            match = ROW.match(line.strip())
            if not match:
                sys.exit(f'compare_slack: {path}: unreadable line {line!r}')
            mode, corner, check, slack = match.groups()
            table[(mode, corner, check)] = float(slack)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--revision', required=True)
    parser.add_argument('--tolerance', type=float, required=True)
    parser.add_argument('--flow', nargs='+', required=True, help='layout tool, project SDC; listed only')
    parser.add_argument('--reference', nargs='+', required=True, help='timing tool, project SDC')
    parser.add_argument('--handoff', nargs='+', required=True, help='timing tool, hand-off SDC')
    arguments = parser.parse_args()
    flow = read_table(arguments.flow)
    reference = read_table(arguments.reference)
    handoff = read_table(arguments.handoff)

    failed = []
    print(f'{"revision":<9} {"mode":<6} {"corner":<6} {"check":<6} {"flow_ps":>9} {"project_ps":>11} '
          f'{"handoff_ps":>11} {"diff_ps":>8}')
    for key in sorted(set(reference) | set(handoff)):
        if key not in reference or key not in handoff:
            failed.append(f'{" ".join(key)} is missing from the {"project" if key not in reference else "hand-off"} table')
            continue
        difference = handoff[key] - reference[key]
        listed = f'{flow[key]:9.2f}' if key in flow else f'{"-":>9}'
        print(f'{arguments.revision:<9} {key[0]:<6} {key[1]:<6} {key[2]:<6} {listed} {reference[key]:11.2f} '
              f'{handoff[key]:11.2f} {difference:8.2f}')
        if abs(difference) > arguments.tolerance:
            failed.append(f'{" ".join(key)} differs by {difference:.2f} ps')
    if failed:
        for line in failed:
            print(f'FAIL {line}')
        print(f'{arguments.revision}: {len(failed)} of {len(set(reference) | set(handoff))} worst slacks off by more '
              f'than {arguments.tolerance} ps')
        sys.exit(1)
    print(f'{arguments.revision}: all {len(reference)} worst slacks within {arguments.tolerance} ps')


if __name__ == '__main__':
    main()
